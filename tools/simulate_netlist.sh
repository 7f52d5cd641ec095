#!/usr/bin/env bash
# Gate-level run of a generated testbench: FILE_LIST TOP
# Cells run as zero-delay models (-nospecify), since only the order of
# clock edges and data counts here.
set -euo pipefail
exec poppy sim -nospecify --threads "${NUM_CORES:-1}" -f "$1" --top "$2"
