#!/usr/bin/env python3
# ============================================================================
# stale_stages.py  Remove a flow stage's result that is older than its hooks
# ============================================================================

# Usage: python3 scripts/stale_stages.py RESULT=INPUT[,INPUT...] ...
#
# ORFS redoes a stage when a result it reads is newer than the stage's own,
# but it does not know the project's hooks and scripts that a stage sources.
# After scripts/keep_dates.py has given every unchanged input its recorded
# date, a RESULT older than one of its INPUTs was made from other content:
# it is removed, so that ORFS redoes its stage and every stage after it.
# A missing input is an error; a missing result is left to ORFS.

import os
import sys


def main():
    removed = 0
    for entry in sys.argv[1:]:
        result, _, inputs = entry.partition("=")
        if not result or not inputs:
            sys.exit(f"stale_stages: entry '{entry}' is not RESULT=INPUT[,INPUT...]")
        paths = inputs.split(",")
        for path in paths:
            if not os.path.isfile(path):
                sys.exit(f"stale_stages: input {path} of {result} not found")
        if not os.path.exists(result):
            continue
        made = os.stat(result).st_mtime
        newer = [path for path in paths if os.stat(path).st_mtime > made]
        if newer:
            os.remove(result)
            removed += 1
            print(f"stale_stages: {result} is older than {', '.join(newer)}: removed")
    print(f"stale_stages: {len(sys.argv) - 1} stages, {removed} removed")


main()
