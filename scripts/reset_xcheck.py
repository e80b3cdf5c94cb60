#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  Four-state reset simulation of a gate netlist
# ============================================================================

# Usage: python3 scripts/reset_xcheck.py NETLIST [--work DIR] [--cycles N]

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import FLOP, ROOT, CheckError, Netlist, cell_models, check_models  # noqa: E402

BUILD_SECONDS = 1200
RUN_SECONDS = 2400
# scan_out follows the last flop of each chain, a data register without
# reset, so it is reported but not judged.
OUTPUTS = ("bs_ready", "hp_ready", "lat_valid", "reg_ack", "lat_first", "scan_out")
JUDGED  = OUTPUTS[:5]


def flop_list(netlist, directions, path):
    """Include file that counts the flops whose output is unknown."""
    lines = []
    for cell, name, _ in netlist.instances:
        if not FLOP.match(cell):
            continue
        pin = "QN" if "QN" in directions[cell] else "Q"
        reference = f"{name} " if name.startswith("\\") else name
        lines.append(f"    flops++; if ($isunknown(dut.{reference}.{pin})) unknown_flops++;\n")
    if not lines:
        raise CheckError("no flops in the netlist")
    path.write_text("".join(lines))
    return len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build/owncheck/reset_xcheck"))
    parser.add_argument("--cycles", type=int, default=400,
                        help="core cycles simulated after both resets end")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        started = time.time()
        netlist = Netlist(args.netlist)
        cells = {cell for cell, _, _ in netlist.instances}
        models, directions = cell_models(cells, work)
        stubs = check_models(netlist, directions, work)
        flop_count = flop_list(netlist, directions, work / "reset_xcheck_flops.vh")
        print(f"{len(netlist.instances)} instances, {flop_count} flops, read in {time.time() - started:.0f} s")

        # Build
        simulation = work / "reset_xcheck.vvp"
        command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "reset_xcheck_tb",
                   "-I", str(work), str(ROOT / "tb/gate/reset_xcheck_tb.sv"), str(models), str(stubs),
                   args.netlist]
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
        (work / "build.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"iverilog failed, see {work / 'build.log'}")
        built = time.time()

        # Run
        result = subprocess.run(["vvp", "-n", str(simulation), f"+cycles={args.cycles}"],
                                capture_output=True, text=True, timeout=RUN_SECONDS)
        (work / "run.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"vvp failed, see {work / 'run.log'}")
        print(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        sys.exit(1)

    # Results
    results = {}
    flops = None
    end = None
    scan_bits = None
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"output (\w+) samples (\d+) unknown (\d+) first ([\d.]+)", line.strip())
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        match = re.fullmatch(r"flops (\d+) unknown (\d+)", line.strip())
        if match:
            flops = (int(match.group(1)), int(match.group(2)))
        match = re.fullmatch(r"scan_out unknown bits ([0-9a-f]+)", line.strip())
        if match:
            scan_bits = int(match.group(1), 16)
        match = re.fullmatch(r"end ([\d.]+)", line.strip())
        if match:
            end = float(match.group(1))

    failed = flops is None or end is None
    print(f"simulated to {end} ns, {args.cycles} core cycles after both resets")
    print("output      samples  unknown  first unknown (ns)")
    for name in OUTPUTS:
        if name not in results:
            print(f"{name:10s}  missing")
            failed = True
            continue
        samples, unknown, first = results[name]
        ok = samples > 0 and unknown == 0
        if name in JUDGED:
            failed |= not ok
        first_text = f"{first:.3f}" if unknown else "-"
        print(f"{name:10s}  {samples:7d}  {unknown:7d}  {first_text:>18s}  {('pass' if ok else 'FAIL') if name in JUDGED else 'not judged'}")
    if scan_bits:
        chains = [str(bit) for bit in range(16) if scan_bits >> bit & 1]
        print(f"scan_out unknown on chains {' '.join(chains)}")
    if flops is not None:
        print(f"flops unknown at the end: {flops[1]} of {flops[0]} ({100.0 * flops[1] / flops[0]:.1f} %)")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
