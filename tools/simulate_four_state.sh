#!/usr/bin/env bash
# Four-state run of a generated testbench: FILE_LIST TOP
# Registers, latches and memories start unknown, since neither --x-initial
# nor -initreg is given. Cells run as zero-delay models (-nospecify).
set -euo pipefail
exec poppy sim -nospecify --timescale 1ns/1ps --threads "${NUM_CORES:-1}" -f "$1" --top "$2"
