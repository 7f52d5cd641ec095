# Cells and power by class at both levels
# Included after flow/signoff.mk. Reads every stage database of the current
# build and both sign-off folders, whose power reports must be of the same
# layouts.
CELL_REPORT_DIR := $(CHECKS)/cell_report
CELL_SIGNOFF := build/signoff
CELL_STAGES ?= 1_synth 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
               3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_final

.PHONY: cell-report

cell-report: private NUM_CORES := 2

cell-report:
	@mkdir -p $(CELL_REPORT_DIR)
	@start=$$SECONDS; \
	$(foreach level,sru_tile:$(TILE_RESULTS) sru:$(TOP_RESULTS),\
	  name=$(word 1,$(subst :, ,$(level))); \
	  CELL_RESULTS=$(word 2,$(subst :, ,$(level))) CELL_STAGES='$(CELL_STAGES)' \
	    CELL_TSV=$(CELL_REPORT_DIR)/$$name.tsv CELL_STAGE_TSV=$(CELL_REPORT_DIR)/$${name}_stages.tsv \
	    $(PNR) flow/cell_classes.tcl > $(CELL_REPORT_DIR)/$$name.log \
	    || { grep -m3 '^Error' $(CELL_REPORT_DIR)/$$name.log; exit 1; };) \
	python3 flow/cell_classes.py --level tile --cells $(CELL_REPORT_DIR)/sru_tile.tsv \
	  --stages $(CELL_REPORT_DIR)/sru_tile_stages.tsv --signoff $(CELL_SIGNOFF)/$(TILE_SIGNOFF_NAME) \
	  --buffers $(CELL_REPORT_DIR)/sru_tile_buffers.tsv --out $(CELL_REPORT_DIR)/sru_tile.rst; \
	python3 flow/cell_classes.py --level top --cells $(CELL_REPORT_DIR)/sru.tsv \
	  --stages $(CELL_REPORT_DIR)/sru_stages.tsv --signoff $(CELL_SIGNOFF)/$(TOP_SIGNOFF_NAME) \
	  --tile-signoff $(CELL_SIGNOFF)/$(TILE_SIGNOFF_NAME) --limits signoff/sru.limits.toml \
	  --buffers $(CELL_REPORT_DIR)/sru_buffers.tsv --out $(CELL_REPORT_DIR)/sru.rst; \
	echo "cell-report: $$((SECONDS - start)) s, tables in $(CELL_REPORT_DIR)"

# Top of release 1.3
# Its stage list holds the routed database from before the repair against
# the crosstalk bound (5_2_route_plain). Only the top is read: the tile
# ECO's stage history is release 1.2's. Variables are recursive, since the
# release's own paths are set after this file is included.
CELL_R13_REPORT_DIR ?= $(CHECKS)/r13/cell_report
CELL_R13_RESULTS ?= $(R13_RESULTS)
CELL_R13_SIGNOFF ?= build/signoff/sru_r13
CELL_R13_TILE_SIGNOFF ?= build/signoff/sru_tile_eco
CELL_R13_STAGES ?= 1_synth 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
                   3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route_plain 5_2_route 6_final

.PHONY: cell-report-r13 power-classes-r13

cell-report-r13: private NUM_CORES := 2

cell-report-r13:
	@mkdir -p $(CELL_R13_REPORT_DIR)
	@start=$$SECONDS; \
	CELL_RESULTS=$(CELL_R13_RESULTS) CELL_STAGES='$(CELL_R13_STAGES)' \
	  CELL_TSV=$(CELL_R13_REPORT_DIR)/sru.tsv CELL_STAGE_TSV=$(CELL_R13_REPORT_DIR)/sru_stages.tsv \
	  $(PNR) flow/cell_classes.tcl > $(CELL_R13_REPORT_DIR)/sru.log \
	  || { grep -m3 '^Error' $(CELL_R13_REPORT_DIR)/sru.log; exit 1; }; \
	python3 flow/cell_classes.py --level top --cells $(CELL_R13_REPORT_DIR)/sru.tsv \
	  --stages $(CELL_R13_REPORT_DIR)/sru_stages.tsv --signoff $(CELL_R13_SIGNOFF) \
	  --tile-signoff $(CELL_R13_TILE_SIGNOFF) --limits signoff/sru.limits.toml \
	  --stage-label '5_2_route_plain=detailed route' --stage-label '5_2_route=repair after routing' \
	  --buffers $(CELL_R13_REPORT_DIR)/sru_buffers.tsv --out $(CELL_R13_REPORT_DIR)/sru.rst; \
	echo "cell-report-r13: $$((SECONDS - start)) s, tables in $(CELL_R13_REPORT_DIR)"

# The top's own power by class, on the sign-off's power run and parasitics
# The capacitance session reads the flow's final database of the same
# layout, because the router can't read the sign-off's own.
power-classes-r13: private NUM_CORES := 2

power-classes-r13:
	@mkdir -p $(CELL_R13_REPORT_DIR)
	python3 flow/power_classes.py --signoff $(CELL_R13_SIGNOFF) --db $(CELL_R13_RESULTS)/6_final.odb \
	  --pnr '$(PNR)' --out $(CELL_R13_REPORT_DIR)/sru_power.rst

# Hold cells and hold slack by endpoint class
# For the tops of releases 1.3 and 1.4, as in runs/diagnosis_1_3.rst: hold
# cells by step and class, the worst hold slack of each class before the
# repair after routing, with the tiles as views and flat, on the plain
# extraction and on the crosstalk bound, and each class's change from the
# global routes to detailed route. Nine sessions of one thread, at most four
# at once.
HOLD_TILE_SIGNOFF ?= build/signoff/sru_tile_eco
HOLD_NEAR ?= 30

hold-classes-r13 hold-classes-r14: private NUM_CORES := 1

hold-classes-r13: private HOLD_RELEASE = 1.3
hold-classes-r13: private HOLD_DIR = $(CHECKS)/r13/hold_classes
hold-classes-r13: private HOLD_RESULTS = $(R13_RESULTS)
hold-classes-r13: private HOLD_BOUND_LOG = $(R13_LOGS)/5_2_route_bound.log
hold-classes-r13: private HOLD_CONSTRAINTS = constraints/sru
hold-classes-r13: private HOLD_CONSTRAINT_FILES = func.sdc flow.sdc
hold-classes-r13: private HOLD_TREE_MARGIN = 10
hold-classes-r13: private HOLD_GRT_MARGIN = $(R13_GRT_HOLD_MARGIN)/+9
hold-classes-r13: private HOLD_BOUND_MARGIN = $(R13_BOUND_HOLD_MARGIN)/+$(R13_BOUND_PORT_HOLD_MARGIN)
hold-classes-r13: private HOLD_PLAIN_MARGIN = $(R13_BOUND_PLAIN_HOLD_MARGIN)
hold-classes-r13: private HOLD_MARGIN_NOTE = Margins in ps: the tree's is the flow's HOLD_SLACK_MARGIN, and +N is the extra \
  hold on the widest gates' flops (global routes) and on the registers behind the input ports (bound rounds).

hold-classes-r14: private HOLD_RELEASE = 1.4
hold-classes-r14: private HOLD_DIR = $(CHECKS)/r14/hold_classes
hold-classes-r14: private HOLD_RESULTS = $(R14_RESULTS)
hold-classes-r14: private HOLD_BOUND_LOG = $(R14_LOGS)/5_2_route_bound.log
hold-classes-r14: private HOLD_CONSTRAINTS = $(R14_SDC)
hold-classes-r14: private HOLD_CONSTRAINT_FILES = func.sdc flow.sdc port_reference.tcl
hold-classes-r14: private HOLD_TREE_MARGIN = $(R14_TREE_HOLD_MARGIN)
hold-classes-r14: private HOLD_GRT_MARGIN = $(R14_GRT_HOLD_MARGIN)$(if $(filter-out 0,$(R14_GRT_WIDE_HOLD)),/+$(R14_GRT_WIDE_HOLD))
hold-classes-r14: private HOLD_BOUND_MARGIN = $(R14_BOUND_HOLD_MARGIN)/+$(R14_BOUND_TILE_HOLD_MARGIN)
hold-classes-r14: private HOLD_PLAIN_MARGIN = $(R14_BOUND_PLAIN_HOLD_MARGIN)
hold-classes-r14: private HOLD_MARGIN_NOTE = Margins in ps: +N is the extra hold on the widest gates' flops (global routes) \
  and on the clock pins across the tiles' edges (bound rounds).

hold_inputs = $(foreach step,3_place 4_cts 5_1_grt 5_2_route_round1 5_2_route_plain 5_2_route_end 6_final,$(HOLD_RESULTS)/$(step).def) \
              $(foreach step,5_1_grt 5_2_route_plain 6_final,$(HOLD_RESULTS)/$(step).odb) \
              $(HOLD_RESULTS)/5_2_route_round1.spef $(HOLD_RESULTS)/6_final_rcx.spef $(HOLD_BOUND_LOG) \
              $(addprefix $(HOLD_CONSTRAINTS)/,$(HOLD_CONSTRAINT_FILES)) $(SRAM_LIBS) $(TOP_FLOW)/layer_rc.tcl \
              $(foreach corner,SS FF,$(ECO_TILE_VIEWS)/sru_tile_$(corner).lib $(HOLD_TILE_SIGNOFF)/parasitics/$(corner).spef) \
              $(HOLD_TILE_SIGNOFF)/layout/final.v

# Session settings
# Views read both corners in one session, as the repair after routing does.
# Flat, each corner has a session of its own on the netlist that the plain
# views session writes from the detailed route.
hold_views = HOLD_SESSION=views HOLD_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
             HOLD_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
             HOLD_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
             HOLD_DB=$(HOLD_RESULTS)/$(1).odb HOLD_LAYOUT=$(1).odb
hold_flat = HOLD_SESSION=flat PORT_CORNER=$(1) HOLD_LIBS='$(call corner_libs,$(1)) $(SRAM_LIBS)' \
            HOLD_TOP_NETLIST=$(HOLD_DIR)/sessions/5_2_route_plain.v HOLD_LAYOUT=5_2_route_plain.v \
            HOLD_SPEF=$(HOLD_RESULTS)/5_2_route_round1.spef HOLD_SDC=$(HOLD_CONSTRAINTS)/func.sdc \
            HOLD_TILE_NETLIST=$(HOLD_TILE_SIGNOFF)/layout/final.v \
            HOLD_TILE_SPEF=$(HOLD_TILE_SIGNOFF)/parasitics/$(1).spef \
            PLATFORM_DIR=$(PLATFORM_DIR) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS)

# $(call hold_session,NAME,SETTINGS) starts one session in the background
hold_session = \
  HOLD_LABEL=$(1) HOLD_REPORT=$(HOLD_DIR)/sessions/$(1).txt $(2) \
    $(PNR) flow/hold_classes.tcl > $(HOLD_DIR)/sessions/$(1).log 2>&1 & \
  sessions="$$sessions $$!:$(1)";

# Waits for the sessions started, and stops the recipe if any failed
hold_wait = \
  for session in $$sessions; do \
    name=$${session\#*:}; \
    wait $${session%%:*} || { failed=1; echo "$@: session $$name failed, see $(HOLD_DIR)/sessions/$$name.log"; \
                             grep -m3 '^Error\|ERROR' $(HOLD_DIR)/sessions/$$name.log || true; }; \
  done; \
  sessions=; \
  test $$failed -eq 0 || exit 1;

# Hold cells by step
# The repair after routing writes a DEF each time it reads the layout: at
# each round against the bound and at the plain step, in the order of its
# log, and at the end. A DEF holds the layout before that read's repair, so
# it is labelled with the step before it.
hold_route_steps = \
  reads="$$(sed -n -e 's/^route bound: round \([0-9]*\), bound setup.*/round\1/p' \
                   -e 's/^route bound: plain setup.*/plain/p' $(HOLD_BOUND_LOG) | xargs)"; \
  case " $$reads " in \
    *" round1 "*" plain "*) ;; \
    *) echo "$@: no first round or no plain step in $(HOLD_BOUND_LOG)"; exit 1;; \
  esac; \
  rounds=$$(echo $$reads | tr ' ' '\n' | sed -n 's/^round//p' | sort -n | xargs); \
  written=$$(ls $(HOLD_RESULTS) | sed -n 's/^5_2_route_round\([0-9]*\)\.def$$/\1/p' | sort -n | xargs); \
  test "$$written" = "$$rounds" || \
    echo "$@: the log reads rounds $$rounds, and round DEFs $$written are there: the log's rounds are taken"; \
  step=droute; margin=; defs=; \
  for read in $$reads end; do \
    def=$(HOLD_RESULTS)/5_2_route_$$read.def; \
    test -f $$def || { echo "$@: missing $$def, which the repair after routing wrote by its log"; exit 1; }; \
    defs="$$defs --def $$step=$$def$$margin"; \
    case $$read in \
      round*) step=bound$${read\#round}; margin="=$(HOLD_BOUND_MARGIN)";; \
      plain) step=plain; margin="=$(HOLD_PLAIN_MARGIN)";; \
    esac; \
  done;

# Both tables of hold_classes.py as TSV
hold_cell_tsv = \
  awk -v steps=$(HOLD_DIR)/hold_cells_by_step.tsv -v classes=$(HOLD_DIR)/hold_cells_by_class.tsv ' \
    /^after step/ { block = 1; print "step\tmargin_ps\thold_cells\tadded\tremoved" > steps; next } \
    /^class / { block = 2; line = "class"; for (i = 2; i <= NF; i++) line = line "\t" $$i; print line > classes; next } \
    !NF { block = 0; next } \
    block == 1 { print $$1 "\t" $$2 "\t" $$3 "\t" $$4 "\t" $$5 > steps } \
    block == 2 { name = $$0; sub(/( +[0-9]+)+$$/, "", name); line = name; \
                 count = split(substr($$0, length(name) + 1), cells, " "); \
                 for (i = 1; i <= count; i++) line = line "\t" cells[i]; print line > classes }' \
    $(HOLD_DIR)/hold_cells.txt

# Worst hold slack by class
# The views sessions name their corners by scene (fast, slow, port_fast,
# port_slow), and a flat session's corner ends its name. The gap is views
# bound minus flat bound.
hold_slack_table = \
  awk -v tsv=$(HOLD_DIR)/hold_slack.tsv ' \
    FNR == 1 { table = 0; name = FILENAME; sub(/.*\//, "", name); sub(/\.txt$$/, "", name); \
               reading = name; own = ""; \
               if (match(name, /_(FF|SS)$$/)) { reading = substr(name, 1, RSTART - 1); own = substr(name, RSTART + 1) } \
               files[++count] = name } \
    name == "views_plain" && /^(layout|spef|sdc) / { source = source (source == "" ? "" : ", ") $$0 } \
    /^class +corner +hold ps/ { table = 1; next } \
    table { class = substr($$0, 1, 16); sub(/ +$$/, "", class); split(substr($$0, 17), field, " "); \
            if (field[2] !~ /^(-?[0-9]+\.[0-9]+|none)$$/) next; \
            corner = field[1] ~ /fast/ ? "FF" : field[1] ~ /slow/ ? "SS" : own; \
            if (!(class in seen)) { seen[class]; classes[++names] = class } \
            slack[class, reading, corner] = field[2]; rows[name]++ } \
    END { for (i = 1; i <= count; i++) \
            if (!rows[files[i]]) { print "hold slack: no class in the report " files[i] > "/dev/stderr"; exit 1 } \
          split("views_plain flat_plain views_bound flat_bound", readings, " "); \
          print "Worst hold slack by class (ps) before the repair after routing"; \
          print source; \
          print "views: the tiles as timing views; flat: the tiles flat; bound: couplings doubled late, none early"; \
          print ""; \
          printf "%-16s%16s%16s%16s%16s%16s\n", "", "views plain", "flat plain", "views bound", "flat bound", "bound gap"; \
          line = sprintf("%-16s", "class"); for (i = 1; i <= 5; i++) line = line sprintf("%8s%8s", "FF", "SS"); print line; \
          print "class\tcorner\tviews_plain_ps\tflat_plain_ps\tviews_bound_ps\tflat_bound_ps\tbound_gap_ps" > tsv; \
          for (i = 1; i <= names; i++) { \
            class = classes[i]; line = sprintf("%-16s", class); \
            for (j = 1; j <= 4; j++) for (k = 1; k <= 2; k++) { \
              corner = k == 1 ? "FF" : "SS"; value = slack[class, readings[j], corner]; \
              line = line sprintf("%8s", value == "" || value == "none" ? "-" : sprintf("%.2f", value)) } \
            for (k = 1; k <= 2; k++) { \
              corner = k == 1 ? "FF" : "SS"; views = slack[class, "views_bound", corner]; flat = slack[class, "flat_bound", corner]; \
              gap[corner] = views ~ /[0-9]/ && flat ~ /[0-9]/ ? sprintf("%.2f", views - flat) : "-"; \
              line = line sprintf("%8s", gap[corner]) } \
            print line; \
            for (k = 1; k <= 2; k++) { \
              corner = k == 1 ? "FF" : "SS"; row = class "\t" corner; \
              for (j = 1; j <= 4; j++) { value = slack[class, readings[j], corner]; row = row "\t" (value == "" ? "none" : value) } \
              print row "\t" gap[corner] > tsv } } }' \
    $(foreach reading,views_plain flat_plain_FF flat_plain_SS views_bound flat_bound_FF flat_bound_SS,$(HOLD_DIR)/sessions/$(reading).txt)

# Global routes against detailed route
# Endpoint by endpoint on the flow SDC: the worst slack of each class on
# both, and among the ends under HOLD_NEAR ps on the global routes the
# largest drop, with the largest drop of any end.
hold_route_change = \
  awk -F '\t' -v near=$(HOLD_NEAR) -v tsv=$(HOLD_DIR)/route_change.tsv ' \
    FNR == 1 { file++; next } \
    { corner = $$2 ~ /fast/ ? "FF" : $$2 ~ /slow/ ? "SS" : $$2; group = $$1 SUBSEP corner; key = group SUBSEP $$3 } \
    file == 1 { global[key] = $$4 + 0; keys[++count] = key; \
                if (!($$1 in seen)) { seen[$$1]; classes[++names] = $$1 } next } \
    { route[key] = $$4 + 0; routed[++routes] = key } \
    END { if (!count || !routes) { print "route change: no endpoints" > "/dev/stderr"; exit 1 } \
          for (i = 1; i <= count; i++) { \
            key = keys[i]; split(key, part, SUBSEP); group = part[1] SUBSEP part[2]; \
            if (!(group in worst_global) || global[key] < worst_global[group]) worst_global[group] = global[key]; \
            if (!(key in route)) { unmatched[group]++; continue } \
            ends[group]++; drop = global[key] - route[key]; \
            if (!(group in largest) || drop > largest[group]) largest[group] = drop; \
            if (global[key] < near) { \
              under[group]++; \
              if (!(group in near_drop) || drop > near_drop[group]) { \
                near_drop[group] = drop; near_end[group] = part[3]; \
                near_from[group] = global[key]; near_to[group] = route[key] } } } \
          for (i = 1; i <= routes; i++) { \
            key = routed[i]; split(key, part, SUBSEP); group = part[1] SUBSEP part[2]; \
            if (!(group in worst_route) || route[key] < worst_route[group]) worst_route[group] = route[key]; \
            if (!(key in global)) unmatched[group]++ } \
          print "Worst hold slack by class (ps) on the global routes (estimated) and after detailed route (extracted)"; \
          print "ends: endpoints timed on both; under " near ": those under " near " ps on the global routes, with the largest"; \
          print "drop among them and its endpoint; any: the largest drop of any end"; \
          print ""; \
          printf "%-16s%7s%6s%9s%9s%6s%8s%8s  %s\n", "class", "corner", "ends", "global", "route", \
            "<" near, "drop", "any", "endpoint of the largest drop under " near " ps"; \
          print "class\tcorner\tends\tglobal_ps\troute_ps\tends_under_near\tnear_drop_ps\tnear_endpoint\tnear_global_ps\tnear_route_ps\tlargest_drop_ps\tunmatched" > tsv; \
          for (i = 1; i <= names; i++) for (k = 1; k <= 2; k++) { \
            corner = k == 1 ? "FF" : "SS"; group = classes[i] SUBSEP corner; \
            if (!(group in worst_global)) continue; \
            if (!ends[group]) { print "route change: no endpoint of " classes[i] " " corner " on both" > "/dev/stderr"; exit 1 } \
            note = unmatched[group] ? " [" unmatched[group] " unmatched]" : ""; \
            if (under[group]) { \
              drop = sprintf("%8.2f", near_drop[group]); \
              where = sprintf("%s (%.2f -> %.2f)", near_end[group], near_from[group], near_to[group]); \
              row = sprintf("%.2f\t%s\t%.2f\t%.2f", near_drop[group], near_end[group], near_from[group], near_to[group]) } \
            else { drop = sprintf("%8s", "-"); where = ""; row = "-\t-\t-\t-" } \
            printf "%-16s%7s%6d%9.2f%9.2f%6d%s%8.2f  %s%s\n", classes[i], corner, ends[group], worst_global[group], \
              worst_route[group], under[group], drop, largest[group], where, note; \
            printf "%s\t%s\t%d\t%.2f\t%.2f\t%d\t%s\t%.2f\t%d\n", classes[i], corner, ends[group], worst_global[group], \
              worst_route[group], under[group], row, largest[group], unmatched[group] > tsv } }' \
    $(HOLD_DIR)/sessions/global_routes.endpoints.tsv $(HOLD_DIR)/sessions/detailed_route.endpoints.tsv

.PHONY: hold-classes-r13 hold-classes-r14

hold-classes-r13 hold-classes-r14:
	@start=$$SECONDS; failed=0; missing=0; sessions=; \
	for input in $(hold_inputs); do \
	  test -f $$input || { echo "$@: missing $$input"; missing=1; }; \
	done; \
	$(foreach corner,SS FF,$(if $(call corner_libs,$(corner)),,echo "$@: no $(corner) cell libraries in $(LIB_DIR)"; missing=1;)) \
	test $$missing -eq 0 || { echo "$@: stopped, inputs missing"; exit 1; }; \
	$(hold_route_steps) \
	rm -rf $(HOLD_DIR); mkdir -p $(HOLD_DIR)/sessions; \
	$(call hold_session,views_plain,$(call hold_views,5_2_route_plain) HOLD_PARASITICS=plain \
	  HOLD_SPEF=$(HOLD_RESULTS)/5_2_route_round1.spef HOLD_SDC=$(HOLD_CONSTRAINTS)/func.sdc \
	  HOLD_NETLIST_OUT=$(HOLD_DIR)/sessions/5_2_route_plain.v) \
	$(call hold_session,views_bound,$(call hold_views,5_2_route_plain) HOLD_PARASITICS=bound \
	  HOLD_SPEF=$(HOLD_RESULTS)/5_2_route_round1.spef HOLD_SDC=$(HOLD_CONSTRAINTS)/func.sdc) \
	$(call hold_session,global_routes,$(call hold_views,5_1_grt) HOLD_PARASITICS=global \
	  HOLD_SDC=$(HOLD_CONSTRAINTS)/flow.sdc HOLD_ENDPOINTS_OUT=$(HOLD_DIR)/sessions/global_routes.endpoints.tsv) \
	$(call hold_session,final_cells,$(call hold_views,6_final) HOLD_PARASITICS=plain \
	  HOLD_SPEF=$(HOLD_RESULTS)/6_final_rcx.spef HOLD_SDC=$(HOLD_CONSTRAINTS)/flow.sdc \
	  HOLD_CELLS_OUT=$(HOLD_DIR)/sessions/final_cells.tsv) \
	$(hold_wait) \
	$(foreach corner,FF SS,$(foreach parasitics,plain bound,\
	  $(call hold_session,flat_$(parasitics)_$(corner),$(call hold_flat,$(corner)) HOLD_PARASITICS=$(parasitics)))) \
	$(hold_wait) \
	$(call hold_session,detailed_route,$(call hold_views,5_2_route_plain) HOLD_PARASITICS=plain \
	  HOLD_SPEF=$(HOLD_RESULTS)/5_2_route_round1.spef HOLD_SDC=$(HOLD_CONSTRAINTS)/flow.sdc \
	  HOLD_ENDPOINTS_OUT=$(HOLD_DIR)/sessions/detailed_route.endpoints.tsv) \
	$(hold_wait) \
	{ echo "Hold cells of the release $(HOLD_RELEASE) top by step and class ($(HOLD_RESULTS))"; \
	  echo "$(HOLD_MARGIN_NOTE)"; echo; \
	  python3 flow/hold_classes.py --def place=$(HOLD_RESULTS)/3_place.def \
	    --def tree=$(HOLD_RESULTS)/4_cts.def=$(HOLD_TREE_MARGIN) --def grt=$(HOLD_RESULTS)/5_1_grt.def=$(HOLD_GRT_MARGIN) \
	    $$defs --def final=$(HOLD_RESULTS)/6_final.def \
	    --cells $(HOLD_DIR)/sessions/final_cells.tsv --classes-out $(HOLD_DIR)/hold_cells.tsv; \
	} > $(HOLD_DIR)/hold_cells.txt || { cat $(HOLD_DIR)/hold_cells.txt; echo "$@: no table of hold cells"; exit 1; }; \
	$(hold_cell_tsv) || { echo "$@: no TSV of the hold cell tables"; exit 1; }; \
	$(hold_slack_table) > $(HOLD_DIR)/hold_slack.txt || { echo "$@: no table of hold slack"; exit 1; }; \
	$(hold_route_change) > $(HOLD_DIR)/route_change.txt || { echo "$@: no table of the routes' change"; exit 1; }; \
	cat $(HOLD_DIR)/hold_cells.txt; echo; cat $(HOLD_DIR)/hold_slack.txt; echo; cat $(HOLD_DIR)/route_change.txt; echo; \
	echo "$@: $$((SECONDS - start)) s, tables in $(HOLD_DIR)"

# SLVT cells of the 1.4 top by layout step, and the worst setup path
# through each at SS on the signed-off extraction
# Its variables come from flow/sru_r14/top.mk and flow/signoff.mk, and are
# read when the target runs.
VT_STEPS_DIR ?= $(CHECKS)/r14/vt_steps

# The repair after routing writes a DEF as each round and the plain step
# begin, so each DEF holds the step before it. Round 2 and round 4 found
# the bound met and changed nothing.
R14_VT_STAGES = synthesis=$(R14_NETLIST) \
                placement=$(R14_RESULTS)/3_place.def \
                tree=$(R14_RESULTS)/4_cts.def \
                global_routes=$(R14_RESULTS)/5_1_grt.def \
                detailed_route=$(R14_RESULTS)/5_2_route_round1.def \
                bound_round1=$(R14_RESULTS)/5_2_route_round2.def \
                bound_round2=$(R14_RESULTS)/5_2_route_plain.def \
                plain_step=$(R14_RESULTS)/5_2_route_round4.def \
                bound_round4=$(R14_RESULTS)/5_2_route_end.def \
                final=$(R14_RESULTS)/6_final.def

.PHONY: vt-steps-r14

vt-steps-r14: private NUM_CORES := 2

vt-steps-r14:
	@test -n "$(R14_SIGNED)" || { echo "vt-steps-r14: build/signoff/sru_r14 holds no sign-off of the 1.4 top"; exit 1; }
	@mkdir -p $(VT_STEPS_DIR)
	VT_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
	VT_DB=$(R14_RESULTS)/6_final.odb VT_SPEF=$(call r14_final_spef,SS) \
	VT_SDC=$(R14_SDC)/func.sdc PORT_CORNER=SS VT_FILE=$(VT_STEPS_DIR)/paths.tsv \
	  $(PNR) flow/vt_paths.tcl > $(VT_STEPS_DIR)/paths.log \
	  || { tail -20 $(VT_STEPS_DIR)/paths.log; exit 1; }
	grep '^vt paths' $(VT_STEPS_DIR)/paths.log
	python3 flow/vt_steps.py $(R14_VT_STAGES) --origins $(VT_STEPS_DIR)/origins.tsv \
	  --paths $(VT_STEPS_DIR)/paths.tsv --endpoints build/signoff/sru_r14/timing/func/SS/sta.tsv \
	  > $(VT_STEPS_DIR)/steps.txt || { cat $(VT_STEPS_DIR)/steps.txt; exit 1; }
	cat $(VT_STEPS_DIR)/steps.txt
