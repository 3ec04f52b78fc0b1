#!/usr/bin/env python3
# ============================================================================
# run_top_scan_sim.py
# Scan flush simulation of the top's final netlist
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = 8
THREADS = 4

# Cell models come from the kit's Liberty, the SRAM models from the kit's
# Verilog, both read where the kit is installed.
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# ============================================================================
# Chains
# ============================================================================
def read_chains(report):
    """Length, clock and ordered links of each chain, from the top's stitch report."""
    lengths = {}
    clocks = {}
    counts = {}
    links = {chain: [] for chain in range(CHAINS)}
    for line in report.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "link" and len(fields) == 3 and fields[1].isdigit() and int(fields[1]) in links:
            links[int(fields[1])].append(fields[2].replace("\\", ""))
        elif len(fields) == 6 and fields[0].isdigit() and fields[1] in ("core_clk", "host_clk") \
                and fields[2].isdigit() and fields[3].isdigit():
            lengths[int(fields[0])] = int(fields[2])
            clocks[int(fields[0])] = fields[1]
            counts[int(fields[0])] = int(fields[3])
        else:
            fail(f"{report}: line not understood: {line}")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report}: expected chains 0 to {CHAINS - 1}, found {sorted(lengths)}")
    for chain in range(CHAINS):
        if len(links[chain]) != counts[chain]:
            fail(f"{report}: chain {chain} lists {len(links[chain])} links for {counts[chain]}")
    return lengths, clocks, links


def read_partition_chains(report):
    """Length of each of the partition's own chains, from its stitch report."""
    lengths = {}
    flops = 0
    for line in report.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "flop" and len(fields) == 3:
            flops += 1
        elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
            lengths[int(fields[0])] = int(fields[1])
        else:
            fail(f"{report}: line not understood: {line}")
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        fail(f"{report}: no usable chain lengths")
    if flops != sum(lengths.values()):
        fail(f"{report}: {flops} flops listed for {sum(lengths.values())} in the chains")
    return lengths


PARTITION_LINK = re.compile(r"^(\w+)/scan_in\[(\d+)\]$")


def check_segments(lengths, clocks, links, partitions, partition_lengths):
    """Each chain's length from its own links, every partition chain taken once."""
    taken = []
    for chain in range(CHAINS):
        expected = 0
        for name in links[chain]:
            if "/" not in name:
                expected += 1
                continue
            match = PARTITION_LINK.match(name)
            if not match or match.group(1) not in partitions or int(match.group(2)) not in partition_lengths:
                fail(f"chain {chain}: link {name} is no partition chain")
            if clocks[chain] != "core_clk":
                fail(f"chain {chain} ({clocks[chain]}) runs through partition chain {name}")
            expected += partition_lengths[int(match.group(2))]
            taken.append(name)
        if expected != lengths[chain]:
            fail(f"chain {chain}: its links add up to {expected} flops, the report gives {lengths[chain]}")
    wanted = {f"{instance}/scan_in[{index}]" for instance in partitions for index in partition_lengths}
    doubled = sorted({name for name in taken if taken.count(name) > 1})
    missing = sorted(wanted - set(taken))
    if doubled or missing:
        fail(f"partition chains on no chain: {missing or 'none'}, on two: {doubled or 'none'}")


def chain_results(log):
    """Mismatches of each chain from the bench's verdict lines."""
    results = {}
    for match in re.finditer(r"^chain (\d+): \w+, (\d+) flops, (\d+) bits compared, (\d+) mismatches", log, re.M):
        results[int(match.group(1))] = int(match.group(4))
    return results


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def scan_flops(text):
    """Instance names of a netlist's scan flops."""
    return [match.group(2).lstrip("\\") for match in INSTANCE.finditer(text)
            if match.group(1).startswith("sg13g2_sdf")]


def partition_instances(text):
    """Instance names of the partitions placed in the top."""
    return sorted(match.group(2).lstrip("\\") for match in INSTANCE.finditer(text)
                  if match.group(1) == "fsc_antenna")


def cut_link(text, name):
    """The netlist with the scan data input of flop name tied low."""
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") != name:
            continue
        body = match.group(0)
        cut = re.sub(r"\.SCD\s*\((.*?)\)", ".SCD(1'b0)", body, count=1, flags=re.S)
        if cut == body:
            fail(f"flop {name} has no scan data connection to cut")
        return text[:match.start()] + cut + text[match.end():]
    fail(f"flop {name} is not in the netlist")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan flush simulation of the top's final netlist")
    parser.add_argument("--netlist", default=ROOT / "build/fsc_top/6_final.v", type=Path)
    parser.add_argument("--partition", default=ROOT / "build/fsc_antenna/6_final.v", type=Path)
    parser.add_argument("--chains", default=ROOT / "build/fsc_top/reports/4_place_scan_chains.txt", type=Path)
    parser.add_argument("--partition-chains", default=ROOT / "build/fsc_antenna/reports/4_place_scan_chains.txt",
                        type=Path)
    parser.add_argument("--work", default=ROOT / "build/fsc_top/scan_sim", type=Path)
    parser.add_argument("--cut", action="store_true", help="cut one link and expect the bench to fail")
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    inputs = [arguments.netlist, arguments.partition, arguments.chains, arguments.partition_chains,
              Path(kit) / LIBERTY]
    for path in inputs + [Path(kit) / model for model in SRAM_MODELS]:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    work = arguments.work / ("cut" if arguments.cut else "final")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Netlist and chains agree: every top scan flop is on a chain once, and
    # every partition chain is on exactly one core chain
    lengths, clocks, links = read_chains(arguments.chains)
    partition_lengths = read_partition_chains(arguments.partition_chains)
    text = arguments.netlist.read_text()
    found = set(scan_flops(text))
    chained = [name for chain in links.values() for name in chain if "/" not in name]
    if len(chained) != len(set(chained)):
        fail("a flop is on two chains")
    if set(chained) != found:
        fail(f"the netlist has {len(found)} scan flops, the chains {len(chained)} top flops")
    partitions = partition_instances(text)
    if not partitions:
        fail(f"{arguments.netlist} places no fsc_antenna")
    check_segments(lengths, clocks, links, partitions, partition_lengths)
    partition_flops = len(scan_flops(arguments.partition.read_text()))
    if partition_flops != sum(partition_lengths.values()):
        fail(f"the partition netlist has {partition_flops} scan flops, its chains {sum(partition_lengths.values())}")
    print(f"chains: {len(found)} top flops and {len(partitions)} x {partition_flops} partition flops "
          f"on {CHAINS} chains, lengths {' '.join(str(lengths[chain]) for chain in range(CHAINS))}")

    netlist = work / "fsc_top.v"
    cut_chain = 2
    if arguments.cut:
        flops = [name for name in links[cut_chain] if "/" not in name]
        victim = flops[len(flops) // 2]
        text = cut_link(text, victim)
        print(f"cut: scan data input of {victim} (chain {cut_chain}) tied low")
    netlist.write_text(text)

    # Cell models from Liberty
    cells = work / "cells.v"
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {Path(kit) / LIBERTY}; write_verilog -noattr {cells}"],
           work / "cells.log") != 0:
        fail(f"yosys could not model the cells, see {work / 'cells.log'}")

    # Build
    sources = [str(cells), str(HERE / "sg13g2_slgcp_1.v")] + [str(Path(kit) / model) for model in SRAM_MODELS]
    sources += [str(arguments.partition), str(netlist), str(HERE / "top_scan_shift_tb.sv")]
    build = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "top_scan_shift_tb",
             "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(work / "obj")] + sources
    if run(build, work / "build.log") != 0:
        fail(f"verilator build failed, see {work / 'build.log'}")

    # Flush
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+clock{chain}={clocks[chain]}" for chain in range(CHAINS)]
    status = run([str(work / "obj" / "Vtop_scan_shift_tb")] + plusargs, work / "sim.log")
    log = (work / "sim.log").read_text()
    print(log.rstrip())
    results = chain_results(log)
    if sorted(results) != list(range(CHAINS)):
        fail(f"the bench reported chains {sorted(results)}, see {work / 'sim.log'}")
    failed = sorted(chain for chain in range(CHAINS) if results[chain] != 0)
    passed = status == 0 and "SCAN PASS" in log and "SCAN FAIL" not in log and not failed

    # The cut run must fail on the cut chain alone
    if arguments.cut:
        if passed or "SCAN FAIL" not in log or failed != [cut_chain]:
            fail(f"the bench did not report the cut chain {cut_chain} alone (failing chains {failed})")
        print(f"CUT DETECTED: the bench fails on chain {cut_chain} alone, as it must")
        return
    if not passed:
        fail(f"flush failed, see {work / 'sim.log'}")


if __name__ == "__main__":
    main()
