# ============================================================================
# harness.py
# Case reader, stimulus writer and simulator runner
# ============================================================================
"""Shared helpers of the antenna unit tests.

A case file (tests/cases/antenna/*.case) holds one directive a line; '#'
starts a comment. Every directive is checked, and a line that does not parse
stops the run.

    cycles  N                         length of the run in cycles
    seed    N                         random seed
    signal  CYCLE tone AMPLITUDE PERIOD   I = A cos, Q = A sin, PERIOD cycles a turn
    signal  CYCLE noise AMPLITUDE         uniform in -A .. A on I and Q
    signal  CYCLE ramp START STEP         I = START + STEP * n, Q = -I
    signal  CYCLE square AMPLITUDE HALF   +A and -A, HALF cycles each
    signal  CYCLE impulse AMPLITUDE       I = A, Q = -A in one cycle, zero after
    signal  CYCLE zero                    I = Q = 0
    valid   CYCLE PROBABILITY             share of cycles with in_valid high
    reset   CYCLE LENGTH                  core_rst_n low for LENGTH cycles
    write   CYCLE REGISTER VALUE          REGISTER is a name or a hex address
    snap    CYCLE                         one-cycle snap_start
    read    CYCLE FIRST COUNT             COUNT reads on consecutive cycles
"""

import math
import os
import pathlib
import random
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import antenna  # noqa: E402

CASES = REPOSITORY / "tests" / "cases" / "antenna"
RTL = REPOSITORY / "rtl"
TESTBENCH = pathlib.Path(__file__).resolve().parent / "tb_fsc_antenna.sv"
BUILD_ROOT = pathlib.Path(os.environ.get("ANTENNA_BUILD", "/var/cache/fsc-build/antenna"))

REGISTERS = {
    "DELAY_BASE": antenna.REGISTER_DELAY_BASE,
    "PHASE_BASE": antenna.REGISTER_PHASE_BASE,
    "NCO_FREQ":   antenna.REGISTER_NCO_FREQ,
    "NCO_CLEAR":  antenna.REGISTER_NCO_CLEAR,
    "DELAY_CORR": antenna.REGISTER_DELAY_CORR,
    "PHASE_CORR": antenna.REGISTER_PHASE_CORR,
}

PARTITION_SOURCES = [
    "fsc_antenna.sv", "sample_input.sv", "align_buffer.sv", "interpolator.sv",
    "coefficient_table.sv", "nco.sv", "sine_table.sv", "phase_rotator.sv",
    "snapshot.sv", "antenna_regs.sv", "sram_2p_512x32.sv", "sram_1p_256x32.sv",
]

KIT_MODELS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


class HarnessError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def parse_number(text):
    return int(text, 0)


def read_case(path):
    case = {"cycles": None, "seed": 1, "signals": [], "valid": [], "resets": [],
            "writes": [], "snaps": [], "reads": []}
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            keyword, arguments = line[0], line[1:]
            where = f"{path}:{number}"
            try:
                if keyword == "cycles" and len(arguments) == 1:
                    case["cycles"] = parse_number(arguments[0])
                elif keyword == "seed" and len(arguments) == 1:
                    case["seed"] = parse_number(arguments[0])
                elif keyword == "signal" and len(arguments) >= 2:
                    kind = arguments[1]
                    parameters = [parse_number(text) for text in arguments[2:]]
                    expected = {"tone": 2, "noise": 1, "ramp": 2, "square": 2,
                                "impulse": 1, "zero": 0}
                    if kind not in expected or len(parameters) != expected[kind]:
                        raise HarnessError(f"{where}: bad signal '{raw.strip()}'")
                    case["signals"].append((parse_number(arguments[0]), kind, parameters))
                elif keyword == "valid" and len(arguments) == 2:
                    case["valid"].append((parse_number(arguments[0]), float(arguments[1])))
                elif keyword == "reset" and len(arguments) == 2:
                    case["resets"].append((parse_number(arguments[0]), parse_number(arguments[1])))
                elif keyword == "write" and len(arguments) == 3:
                    name = arguments[1]
                    address = REGISTERS[name] if name in REGISTERS else parse_number(name)
                    case["writes"].append((parse_number(arguments[0]), address,
                                           parse_number(arguments[2]) & 0xFFFFFFFF))
                elif keyword == "snap" and len(arguments) == 1:
                    case["snaps"].append(parse_number(arguments[0]))
                elif keyword == "read" and len(arguments) == 3:
                    case["reads"].append(tuple(parse_number(text) for text in arguments))
                else:
                    raise HarnessError(f"{where}: cannot parse '{raw.strip()}'")
            except ValueError as error:
                raise HarnessError(f"{where}: {error}") from error
    if case["cycles"] is None:
        raise HarnessError(f"{path}: no cycles directive")
    return case


def clip(value):
    return max(antenna.SAMPLE_MIN, min(antenna.SAMPLE_MAX, value))


def sample_at(kind, parameters, offset, generator):
    if kind == "tone":
        amplitude, period = parameters
        angle = 2.0 * math.pi * offset / period
        return clip(round(amplitude * math.cos(angle))), clip(round(amplitude * math.sin(angle)))
    if kind == "noise":
        amplitude = parameters[0]
        return (clip(generator.randint(-amplitude, amplitude)),
                clip(generator.randint(-amplitude, amplitude)))
    if kind == "ramp":
        start, step = parameters
        value = clip(start + step * offset)
        return value, clip(-value)
    if kind == "square":
        amplitude, half = parameters
        value = amplitude if (offset // half) % 2 == 0 else -amplitude
        return clip(value), clip(-value)
    if kind == "impulse":
        amplitude = parameters[0]
        return (clip(amplitude), clip(-amplitude)) if offset == 0 else (0, 0)
    return 0, 0


def stimulus(case):
    """One antenna.Inputs per cycle."""
    generator = random.Random(case["seed"])
    cycles = case["cycles"]
    inputs = [antenna.Inputs() for _ in range(cycles)]

    signals = sorted(case["signals"], key=lambda item: item[0])
    validity = sorted(case["valid"], key=lambda item: item[0])
    for cycle in range(cycles):
        active = [item for item in signals if item[0] <= cycle]
        if active:
            start, kind, parameters = active[-1]
            i_value, q_value = sample_at(kind, parameters, cycle - start, generator)
            inputs[cycle].in_data = antenna.pack_sample(i_value, q_value)
        probability = [item for item in validity if item[0] <= cycle]
        share = probability[-1][1] if probability else 1.0
        inputs[cycle].in_valid = 1 if generator.random() < share else 0
        if not inputs[cycle].in_valid and generator.random() < 0.5:
            inputs[cycle].in_data = generator.getrandbits(24)

    for start, length in case["resets"]:
        for cycle in range(start, min(start + length, cycles)):
            inputs[cycle].rst_n = 0
    for cycle, address, value in case["writes"]:
        inputs[cycle].reg_wr_en = 1
        inputs[cycle].reg_addr = address
        inputs[cycle].reg_wdata = value
    for cycle in case["snaps"]:
        inputs[cycle].snap_start = 1
    for cycle, first, count in case["reads"]:
        for index in range(count):
            inputs[cycle + index].snap_rd_en = 1
            inputs[cycle + index].snap_rd_addr = (first + index) & 0xFF
    return inputs


def write_stimulus(inputs, path):
    with open(path, "w") as stream:
        for item in inputs:
            stream.write(" ".join(f"{getattr(item, name):x}" for name in antenna.STIMULUS_FIELDS) + "\n")


# ----------------------------------------------------------------------------
# Simulators
# ----------------------------------------------------------------------------

def kit_model_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise HarnessError("PDK_ROOT is not set")
    directory = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    paths = [directory / name for name in KIT_MODELS]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        raise HarnessError("missing kit SRAM models: " + ", ".join(missing))
    return paths


def require(tool):
    if shutil.which(tool) is None:
        raise HarnessError(f"{tool} not found")


def run_command(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def build(simulator, taps, testbench=TESTBENCH, top="tb_fsc_antenna", sources=None, tag="",
          rtl=RTL):
    """Compile the testbench and return the command that runs it. taps None: no TAPS."""
    rtl = pathlib.Path(rtl)
    sources = [rtl / name for name in (sources or PARTITION_SOURCES)]
    directory = BUILD_ROOT / f"{simulator}_{top}_taps{taps}{tag}"
    directory.mkdir(parents=True, exist_ok=True)
    files = [str(path) for path in sources] + [str(path) for path in kit_model_paths()] + [str(testbench)]
    if simulator == "verilator":
        require("verilator")
        config = directory / "kit.vlt"
        config.write_text("`verilator_config\nlint_off -file \"*/sg13g2_sram/*\"\n")
        command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL",
                   "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", top, "--Mdir", str(directory / "obj"),
                   "-o", "simulation", str(config)] + files
        if taps is not None:
            command.append(f"-GTAPS={taps}")
        if run_command(command, directory / "build.log") != 0:
            raise HarnessError(f"verilator build failed, see {directory / 'build.log'}")
        return [str(directory / "obj" / "simulation")]
    if simulator == "icarus":
        require("iverilog")
        require("vvp")
        output = directory / "simulation.vvp"
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
                   "-s", top, "-o", str(output)] + files
        if taps is not None:
            command.append(f"-P{top}.TAPS={taps}")
        if run_command(command, directory / "build.log") != 0:
            raise HarnessError(f"iverilog build failed, see {directory / 'build.log'}")
        return ["vvp", "-n", str(output)]
    raise HarnessError(f"unknown simulator {simulator}")


def simulate(runner, inputs, directory, name):
    """Run the testbench on inputs and return the trace lines."""
    directory.mkdir(parents=True, exist_ok=True)
    stimulus_path = directory / f"{name}.stimulus"
    trace_path = directory / f"{name}.trace"
    log_path = directory / f"{name}.log"
    write_stimulus(inputs, stimulus_path)
    if trace_path.exists():
        trace_path.unlink()
    status = run_command(runner + [f"+stimulus={stimulus_path}", f"+trace={trace_path}"], log_path)
    log_text = log_path.read_text()
    if status != 0:
        fatal_lines = [line.strip() for line in log_text.splitlines() if "fatal" in line.lower()]
        reason = f": {fatal_lines[0]}" if fatal_lines else ""
        raise HarnessError(f"simulation {name} exited with {status}, see {log_path}{reason}")
    if "tb_fsc_antenna:" not in log_text:
        raise HarnessError(f"simulation {name} did not finish, see {log_path}")
    for marker in ("Assertion", "ASSERT", "%Error", "ERROR"):
        if marker in log_text:
            raise HarnessError(f"simulation {name} reported '{marker}', see {log_path}")
    lines = trace_path.read_text().splitlines()
    if len(lines) != len(inputs):
        raise HarnessError(f"simulation {name}: {len(lines)} trace lines for {len(inputs)} cycles")
    return lines
