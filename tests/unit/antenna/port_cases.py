# ============================================================================
# port_cases.py
# Generated stimuli for reset and register bus rules
# ============================================================================
"""Stimuli that a case file cannot express, run by run_compare.py.

Each is compared with the model like a case file, and the testbench's port
rules apply to it as well.

  reset_at_snap_done   core_rst_n falls in the cycle of snap_done, for three
                       cycles and for one; the pulse must fall at once and
                       the capture must stay readable
  idle_register_bus    register addresses and data stay on the bus with
                       reg_wr_en low; no register may change on them
"""

import harness

# snap_done follows snap_start at the pin by this many cycles
DONE_CYCLES = 258

IDLE_ADDRESSES = sorted(harness.REGISTERS.values())


def empty_case(cycles, seed):
    return {"cycles": cycles, "seed": seed, "signals": [], "valid": [], "resets": [],
            "writes": [], "snaps": [], "reads": []}


def reset_at_snap_done():
    case = empty_case(1700, 81)
    case["resets"] = [(0, 4)]
    case["signals"] = [(0, "noise", [1500])]
    case["valid"] = [(0, 0.9)]
    registers = harness.REGISTERS
    case["writes"] = [(10, registers["DELAY_BASE"], 0x0085),
                      (11, registers["NCO_FREQ"], 0x00300000)]

    # Long and one-cycle resets on the pulse
    case["snaps"] = [100, 800]
    case["resets"] += [(100 + DONE_CYCLES, 3), (800 + DONE_CYCLES, 1)]

    # Both captures read back after their reset
    case["reads"] = [(500, 0, 256), (1300, 0, 256)]
    return harness.stimulus(case)


def idle_register_bus():
    case = empty_case(3000, 83)
    case["resets"] = [(0, 4)]
    case["signals"] = [(0, "tone", [1900, 37]), (1500, "noise", [1800])]
    case["valid"] = [(0, 1.0)]
    registers = harness.REGISTERS
    case["writes"] = [(10, registers["DELAY_BASE"], 0x0040),
                      (11, registers["PHASE_BASE"], 0x2000),
                      (12, registers["NCO_FREQ"], 0x00100000),
                      (13, registers["PHASE_CORR"], 0x0100),
                      (14, registers["DELAY_CORR"], 0x0011),
                      (1000, registers["PHASE_BASE"], 0x6A00),
                      (1600, registers["NCO_CLEAR"], 0),
                      (2200, registers["DELAY_BASE"], 0x0C7F)]
    inputs = harness.stimulus(case)

    # Busy bus without the strobe
    generator = harness.random.Random(case["seed"] + 1)
    for item in inputs[20:]:
        if item.reg_wr_en:
            continue
        if generator.random() < 0.8:
            item.reg_addr = generator.choice(IDLE_ADDRESSES)
        else:
            item.reg_addr = generator.getrandbits(6)
        item.reg_wdata = generator.getrandbits(32)
    return inputs


CASES = {
    "reset_at_snap_done": reset_at_snap_done,
    "idle_register_bus": idle_register_bus,
}
