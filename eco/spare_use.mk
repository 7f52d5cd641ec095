# Spare checks on spare cells taken into logic
#
# Each target makes a copy of release 1.4's top in which a fix has used
# spare cells, and passes only when the check fails on that copy for that
# reason and on nothing else. The check must pass on the copy's source
# first, so that a fault already there or a check that does not run cannot
# pass for the expected failure. Included after flow/sru_r14/top.mk.

SPARE_USE_WORK ?= $(CHECKS)/spare_use
R14_SCAN_TOP := $(CURDIR)/build/checks/r14/scan_top

.PHONY: check-spares-wired scan-shift-used-spare

scan-shift-used-spare: private NUM_CORES := 4

# The gates of the group that is the only one near the most registers are
# chained in front of a register's D pin. The group must be reported used
# and depleted, and exactly the registers that had no other group in reach
# must fail the radius rule.
check-spares-wired:
	@mkdir -p $(SPARE_USE_WORK)
	@work=$(SPARE_USE_WORK); \
	fail() { echo "check-spares-wired: FAIL, $$1"; exit 1; }; \
	python3 eco/check_spares.py --def $(R14_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS) > $$work/clean.log 2>&1 \
	  || { cat $$work/clean.log; fail "the check does not pass on $(R14_RESULTS)/6_final.def"; }; \
	python3 eco/wire_spare_group.py def $(R14_RESULTS)/6_final.def $$work/wired.def --radius $(TOP_SPARE_RADIUS) \
	  > $$work/wire.log 2>&1 || { cat $$work/wire.log; fail "no wired DEF"; }; \
	group=$$(sed -n 's/^wire spare group: group \([0-9]*\) is the only group .*/\1/p' $$work/wire.log); \
	alone=$$(sed -n 's/^wire spare group: group [0-9]* is the only group .* of \([0-9]*\) registers$$/\1/p' $$work/wire.log); \
	gates=$$(sed -n 's/^wire spare group: \([0-9]*\) gates of group .*/\1/p' $$work/wire.log); \
	test -n "$$group" -a -n "$$alone" -a -n "$$gates" || fail "the wiring log names no group, see $$work/wire.log"; \
	status=0; \
	python3 eco/check_spares.py --def $$work/wired.def --radius $(TOP_SPARE_RADIUS) > $$work/wired.log 2>&1 || status=$$?; \
	used=$$(grep -c "^spares: used in group $$group: " $$work/wired.log || true); \
	other=$$(grep '^FAIL ' $$work/wired.log | grep -cv '^FAIL register \|^FAIL [0-9]* more registers have no group' || true); \
	if [ $$status -ne 1 ]; then \
	  fail "the check exits with $$status on the wired DEF, see $$work/wired.log"; \
	elif [ "$$used" -ne "$$gates" ] || ! grep -q "^spares: group $$group depleted" $$work/wired.log; then \
	  fail "group $$group is not reported with $$gates cells used and depleted, see $$work/wired.log"; \
	elif ! grep -q "^spares: $$alone registers beyond $(TOP_SPARE_RADIUS) um" $$work/wired.log; then \
	  fail "the radius rule does not fail on the $$alone registers that only group $$group reached, see $$work/wired.log"; \
	elif [ "$$other" -ne 0 ]; then \
	  fail "the check fails on more than the radius, see $$work/wired.log"; \
	fi; \
	echo "check-spares-wired: PASS, the check fails as expected: group $$group has $$used cells used and is depleted," \
	  "and the radius rule fails on $$alone registers beyond $(TOP_SPARE_RADIUS) um"

# One spare flop of the top drives a scan flop's D pin and keeps its tied
# SI and SE. It must leave the excused spares, and fail the chain and the
# scan enable checks, while every chain still shifts. The chain lengths are
# those that the flat netlist's own run traced.
scan-shift-used-spare:
	@mkdir -p $(SPARE_USE_WORK)/clean $(SPARE_USE_WORK)/used
	@test -f $(R14_SCAN_TOP)/sru.v -a -f $(R14_SCAN_TOP)/chains.txt \
	  || $(MAKE) --no-print-directory r14-check-scan-shift-top \
	  || { echo "scan-shift-used-spare: FAIL, no flat netlist of release 1.4's top"; exit 1; }
	@work=$(SPARE_USE_WORK); \
	fail() { echo "scan-shift-used-spare: FAIL, $$1"; exit 1; }; \
	lengths=$$(awk '{ printf "%s%d", (NR > 1 ? "," : ""), NF - 4 }' $(R14_SCAN_TOP)/chains.txt); \
	python3 flow/scan_shift.py --netlist $(R14_SCAN_TOP)/sru.v --top sru --chains 9 --lengths $$lengths \
	  --work $$work/clean --simulator '$(SIM_NETLIST)' --unchained 'spare_*' > $$work/clean.log 2>&1 \
	  || { tail -5 $$work/clean.log; fail "the scan shift does not pass on $(R14_SCAN_TOP)/sru.v"; }; \
	python3 eco/wire_spare_group.py netlist $(R14_SCAN_TOP)/sru.v $$work/used.v > $$work/wire.log 2>&1 \
	  || { cat $$work/wire.log; fail "no netlist with a used spare flop"; }; \
	flop=$$(sed -n 's/^wire spare group: \(spare_[0-9]*_flop_[0-9]*\) QN drives .*/\1/p' $$work/wire.log); \
	test -n "$$flop" || fail "the wiring log names no flop, see $$work/wire.log"; \
	status=0; \
	python3 flow/scan_shift.py --netlist $$work/used.v --top sru --chains 9 --lengths $$lengths \
	  --work $$work/used --simulator '$(SIM_NETLIST)' --unchained 'spare_*' > $$work/used.log 2>&1 || status=$$?; \
	faults=$$(grep -c '^FAIL ' $$work/used.log || true); \
	if [ $$status -ne 1 ]; then \
	  fail "the scan shift exits with $$status on the netlist with a used spare flop, see $$work/used.log"; \
	elif ! grep -q ", 1 used and checked$$" $$work/used.log || ! grep -q "^used: $$flop " $$work/used.log; then \
	  fail "$$flop is not reported used, see $$work/used.log"; \
	elif ! grep -q "^FAIL 1 of [0-9]* scan flops are in no chain, such as $$flop$$" $$work/used.log \
	  || ! grep -q "^FAIL SE of $$flop " $$work/used.log || [ "$$faults" -ne 2 ]; then \
	  fail "the scan shift does not fail on $$flop alone, see $$work/used.log"; \
	fi; \
	echo "scan-shift-used-spare: PASS, the scan shift fails as expected: $$flop is used and checked," \
	  "it is in no chain and its SE does not follow scan_en"
