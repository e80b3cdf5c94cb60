#!/usr/bin/env python3
# ============================================================================
# keep_dates.py  Give unchanged flow inputs their earlier dates
# ============================================================================

# Usage: python3 scripts/keep_dates.py STATE.json FILE...
#
# ORFS redoes a stage when an input is newer than its result. A checkout or
# an edit that is undone gives a file a new date with the same content, so
# each file whose content matches the recorded one gets its recorded date
# back. A file whose content differs from the recorded one is dated now, so
# that it is newer than every result, also one written after the edit by a
# stage that had read the file before it (b2's global route, whose hook was
# edited while the stage ran); it is then recorded with that date.

import hashlib
import json
import os
import sys


def main():
    state_path = sys.argv[1]
    state = {}
    if os.path.exists(state_path):
        with open(state_path) as handle:
            state = json.load(handle)

    restored = 0
    changed = 0
    for path in sys.argv[2:]:
        with open(path, "rb") as handle:
            digest = hashlib.sha1(handle.read()).hexdigest()
        recorded = state.get(path)
        if recorded and recorded[0] == digest:
            if os.stat(path).st_mtime != recorded[1]:
                os.utime(path, (recorded[1], recorded[1]))
                restored += 1
        else:
            if recorded:
                os.utime(path, None)
                changed += 1
            state[path] = [digest, os.stat(path).st_mtime]

    os.makedirs(os.path.dirname(state_path) or ".", exist_ok=True)
    with open(state_path, "w") as handle:
        json.dump(state, handle, indent=1, sort_keys=True)
    print(f"keep_dates: {len(sys.argv) - 2} inputs, {restored} dates restored, {changed} changed and dated now")


main()
