#!/usr/bin/env python3
# ============================================================================
# check_latency.py
# Pin-to-out_data latency of the antenna partition
# ============================================================================
"""Measure the antenna partition's latency in simulation and check it.

The latency is counted in clock edges from the edge at which the input
register captures a sample to the edge that loads it into out_data. It is
measured twice on the RTL:

  fraction 0   noise is sent at D = 0 and the lag at which out_data repeats
               the input exactly is the integer latency.
  fraction 63  a ramp is sent at D + 63/64 and the lag is fitted from the
               output values, so the figure carries the fractional delay.
               The ramp climbs 97.3 LSB a sample, so 1/64 sample is about
               1.5 LSB and survives the output rounding.

The integer latency must equal the expected figure, which by default is the
specification's 3 + (TAPS/2 - 1) + 3 + 3 edges (10 at TAPS 4). The fitted
latency must be that figure plus D + 63/64 within 1/128 sample, and the
combined sample, two edges later in the top, must stay within 14 edges
plus D. The exit status is 1 on any difference or on a failed simulation.

  check_latency.py                      TAPS 4, Verilator
  check_latency.py --taps 6 --simulator icarus
  check_latency.py --expected 9         a wrong figure: the run must fail
  check_latency.py --rtl DIR            the partition's sources from DIR
"""

import argparse
import sys

import harness

antenna = harness.antenna

COMBINER_EDGES = 2
PIN_TO_SUM_LIMIT = 14
FRACTION_TOLERANCE = 1.0 / 128.0
RAMP_START = -2000
RAMP_STEP = 97.3
RAMP_LENGTH = 41


def specified_latency(taps):
    return 3 + (taps // 2 - 1) + 3 + 3


def base_inputs(cycles, delay_register):
    inputs = [antenna.Inputs() for _ in range(cycles)]
    for cycle in range(4):
        inputs[cycle].rst_n = 0
    inputs[6].reg_wr_en = 1
    inputs[6].reg_addr = antenna.REGISTER_DELAY_BASE
    inputs[6].reg_wdata = delay_register
    return inputs


def integer_latency(runner, directory):
    """Lag at which out_data repeats the input noise exactly, at D = 0."""
    cycles = 400
    inputs = base_inputs(cycles, 0)
    generator = harness.random.Random(5)
    for item in inputs[20:]:
        item.in_valid = 1
        item.in_data = generator.getrandbits(24)
    trace = [line.split() for line in harness.simulate(runner, inputs, directory, "latency_integer")]
    window = range(100, 300)
    for lag in range(1, 40):
        # Trace line j holds the outputs after edge j + 1; pin cycle c is captured at edge c + 1
        if all(trace[cycle + lag][0] == "1" and int(trace[cycle + lag][1], 16) == inputs[cycle].in_data
               for cycle in window):
            return lag
    return None


def fitted_latency(runner, directory, taps, delay_integer, expected):
    """Mean lag of a steep ramp through D + 63/64, in edges."""
    cycles = 200 + delay_integer
    inputs = base_inputs(cycles, delay_integer * 64 + 63)
    for cycle, item in enumerate(inputs[20:], 20):
        position = min(cycle - 20, RAMP_LENGTH - 1)
        value = harness.clip(round(RAMP_START + RAMP_STEP * position))
        item.in_valid = 1
        item.in_data = antenna.pack_sample(value, -value)
    trace = [line.split() for line in harness.simulate(runner, inputs, directory,
                                                      f"latency_fraction_d{delay_integer}")]
    lags = []
    nominal = expected + delay_integer + 1
    for pin_cycle in range(20 + taps, 20 + RAMP_LENGTH - 2):
        line_index = pin_cycle + nominal
        valid, data = trace[line_index][0], int(trace[line_index][1], 16)
        if valid != "1":
            return None
        i_value, _ = antenna.unpack_sample(data)
        fitted_cycle = 20 + (i_value - RAMP_START) / RAMP_STEP
        lags.append(line_index - fitted_cycle)
    return sum(lags) / len(lags)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--expected", type=int, help="expected integer latency in edges")
    parser.add_argument("--rtl", default=harness.RTL, metavar="DIR",
                        help="RTL folder (default rtl/); set ANTENNA_BUILD to keep the default build")
    arguments = parser.parse_args()

    expected = arguments.expected
    if expected is None:
        expected = specified_latency(arguments.taps)
    directory = harness.BUILD_ROOT / "runs" / f"latency_{arguments.simulator}_taps{arguments.taps}"
    failures = []
    try:
        runner = harness.build(arguments.simulator, arguments.taps, rtl=arguments.rtl)
        measured = integer_latency(runner, directory)
        fitted = {delay: fitted_latency(runner, directory, arguments.taps, delay, expected)
                  for delay in (0, 37)}
    except harness.HarnessError as error:
        print(f"FAIL {error}")
        return 1

    print(f"TAPS {arguments.taps}, {arguments.simulator}")
    if measured is None:
        failures.append("no lag reproduces the input at D = 0")
        print("latency D = 0, fraction 0:  not found")
    else:
        print(f"latency D = 0, fraction 0:  {measured} edges (expected {expected})")
        if measured != expected:
            failures.append(f"integer latency {measured} != {expected}")

    for delay, value in fitted.items():
        target = expected + delay + 63 / 64
        if value is None:
            failures.append(f"ramp output not valid at D = {delay}")
            print(f"latency D = {delay}, fraction 63: no valid output")
            continue
        print(f"latency D = {delay}, fraction 63: {value:.4f} edges (expected {target:.4f})")
        if abs(value - target) > FRACTION_TOLERANCE:
            failures.append(f"fitted latency {value:.4f} at D = {delay} is not {target:.4f}")

    if measured is not None:
        pin_to_sum = measured + COMBINER_EDGES
        print(f"pin to combined sample:     {pin_to_sum} edges + D (limit {PIN_TO_SUM_LIMIT} + D)")
        if pin_to_sum > PIN_TO_SUM_LIMIT:
            failures.append(f"pin to combined sample {pin_to_sum} over {PIN_TO_SUM_LIMIT}")

    for text in failures:
        print(f"FAIL {text}")
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
