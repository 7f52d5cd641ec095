#!/usr/bin/env python3
"""Prints yes if a sign-off report was made on the given layout."""

import hashlib
import json
import sys
from pathlib import Path

report, layout = sys.argv[1], sys.argv[2]
try:
    inputs = json.loads(Path(report).read_text())["inputs"]
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
except (OSError, ValueError, KeyError):
    sys.exit(0)
if inputs.get(layout) == digest:
    print("yes")
