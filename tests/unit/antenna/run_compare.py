#!/usr/bin/env python3
# ============================================================================
# run_compare.py
# Antenna partition RTL against the reference model
# ============================================================================
"""Simulate every antenna case and compare the RTL trace with model/antenna.py.

The cases are the files in tests/cases/antenna/ and the generated stimuli of
port_cases.py; --case takes the names of either.

Every output pin is compared in every cycle. A model value of 'x' (a snapshot
word never written) accepts any RTL value. The exit status is 1 on any
mismatch, a missing tool or file, or a simulation that fails or stops early.

  run_compare.py                         all cases, TAPS 4, Verilator
  run_compare.py --taps 2 4 6 --simulator icarus --case passthrough
  run_compare.py --rtl DIR               the partition's sources from DIR
  run_compare.py --corrupt 500           flips out_data bit 0 of the expected
                                         trace in cycle 500 of every case; the
                                         run must then fail (check of the check)
"""

import argparse
import sys

import harness
import port_cases


def case_file(path):
    return lambda: harness.stimulus(harness.read_case(path))


def selected_cases(names):
    """(name, function returning the inputs) of the case files and port cases."""
    if names:
        return [(name, port_cases.CASES.get(name) or case_file(harness.CASES / f"{name}.case"))
                for name in names]
    paths = sorted(harness.CASES.glob("*.case"))
    if not paths:
        return []
    return [(path.stem, case_file(path)) for path in paths] + list(port_cases.CASES.items())


def compare(expected, actual, limit=8):
    """Return the list of mismatch descriptions."""
    mismatches = []
    for cycle, (model_line, rtl_line) in enumerate(zip(expected, actual)):
        model_fields = model_line.split()
        rtl_fields = rtl_line.split()
        if len(rtl_fields) != len(model_fields):
            mismatches.append(f"cycle {cycle}: unparsed trace line '{rtl_line}'")
            continue
        for name, want, got in zip(("out_valid", "out_data", "snap_done", "snap_rd_data"),
                                   model_fields, rtl_fields):
            if "x" in want:
                continue
            if want != got.lower():
                mismatches.append(f"cycle {cycle}: {name} model {want} rtl {got}")
        if len(mismatches) >= limit:
            break
    return mismatches


def corrupt(lines, cycle):
    fields = lines[cycle].split()
    fields[1] = f"{int(fields[1], 16) ^ 1:06x}"
    lines[cycle] = " ".join(fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--taps", type=int, nargs="+", default=[4])
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--case", nargs="*", help="case names (default: all)")
    parser.add_argument("--corrupt", type=int, metavar="CYCLE")
    parser.add_argument("--rtl", default=harness.RTL, metavar="DIR",
                        help="RTL folder (default rtl/); set ANTENNA_BUILD to keep the default build")
    arguments = parser.parse_args()

    cases = selected_cases(arguments.case)
    if not cases:
        print("FAIL no cases found")
        return 1

    failures = 0
    for taps in arguments.taps:
        try:
            runner = harness.build(arguments.simulator, taps, rtl=arguments.rtl)
        except harness.HarnessError as error:
            print(f"FAIL TAPS {taps}: {error}")
            failures += 1
            continue
        for name, make_inputs in cases:
            label = f"{name:<22} TAPS {taps} {arguments.simulator}"
            try:
                inputs = make_inputs()
                expected = harness.antenna.run(inputs, taps)
                if arguments.corrupt is not None:
                    corrupt(expected, arguments.corrupt)
                directory = harness.BUILD_ROOT / "runs" / f"{arguments.simulator}_taps{taps}"
                actual = harness.simulate(runner, inputs, directory, name)
            except (harness.HarnessError, OSError, KeyError) as error:
                print(f"FAIL {label}: {error}")
                failures += 1
                continue
            mismatches = compare(expected, actual)
            valid_outputs = sum(1 for line in expected if line.split()[0] == "1")
            if mismatches:
                failures += 1
                print(f"FAIL {label}: {len(mismatches)}+ mismatches")
                for text in mismatches:
                    print(f"     {text}")
            else:
                print(f"PASS {label}: {len(expected)} cycles, {valid_outputs} valid outputs")

    print(f"{failures} failing run(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
