#!/usr/bin/env python3
"""Holds a level's hand-off inputs to the files that its last sign-off run read."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="the sign-off run's report.json")
    parser.add_argument('--root', default='.', help='the folder that the recorded paths count from')
    parser.add_argument('--require', nargs='*', default=[],
                        help='files, relative to the root, that the run must have read')
    parser.add_argument('--compare', nargs='*', default=['build/', 'constraints/'],
                        help='recorded inputs under these folders are compared by content')
    args = parser.parse_args()

    report_path = Path(args.report)
    if not report_path.is_file():
        sys.exit(f'hand-off: no sign-off report {report_path}')
    report = json.loads(report_path.read_text())
    name = report.get('name', report_path.parent.name)
    inputs = report.get('inputs')
    if not inputs:
        sys.exit(f'hand-off: {report_path} records no inputs')

    faults = [f'{path} was not read by the sign-off run' for path in args.require if path not in inputs]
    compared = 0
    for path, recorded in sorted(inputs.items()):
        if not path.startswith(tuple(args.compare)):
            continue
        current = Path(args.root) / path
        if not current.is_file():
            faults.append(f'{path} is missing')
        elif digest(current) != recorded:
            faults.append(f'{path} has changed since the sign-off run')
        compared += 1

    for fault in faults:
        print(f'hand-off {name}: {fault}')
    if faults:
        sys.exit(f'hand-off {name}: the layout is not the one that {report_path} judged; sign it off again')

    verdict = report.get('verdict', 'unknown')
    print(f'hand-off {name}: {compared} files as the sign-off run read them, verdict {verdict}')
    if verdict != 'PASS':
        print(f'hand-off {name}: note that this level is not signed off')


if __name__ == '__main__':
    main()
