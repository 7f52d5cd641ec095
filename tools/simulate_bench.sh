#!/usr/bin/env bash
# Unit bench run: TOP CELL_MODELS FILE... [+PLUSARG...]
# The kit's cell models are read as a library and run with zero delay
# (-nospecify). Poppy exits 1 on $fatal, which the bench calls when it fails.
set -euo pipefail
top=$1
cells=$2
shift 2
exec poppy sim -nospecify --timescale 1ns/1ps --threads 1 -v "$cells" --top "$top" "$@"
