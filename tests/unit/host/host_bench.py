#!/usr/bin/env python3
# ============================================================================
# host_bench.py
# Case generator, checker and runner of the host unit bench
# ============================================================================

import argparse
import json
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import packets  # noqa: E402

# ----------------------------------------------------------------------------
# Run variants: clock half periods in ps, host clock offset, seed
# ----------------------------------------------------------------------------

VARIANTS = [
    {"name": "phase0",     "core_half": 4350, "host_half": 8000, "host_phase": 0,    "seed": 1, "saturate": True},
    {"name": "phase2900",  "core_half": 4350, "host_half": 8000, "host_phase": 2900, "seed": 2, "saturate": False},
    {"name": "phase7777",  "core_half": 4350, "host_half": 8000, "host_phase": 7777, "seed": 3, "saturate": False},
    {"name": "drift_host", "core_half": 4350, "host_half": 8013, "host_phase": 1234, "seed": 4, "saturate": False},
    {"name": "drift_core", "core_half": 4357, "host_half": 7993, "host_phase": 4321, "seed": 5, "saturate": False},
    {"name": "icarus_x",   "core_half": 4350, "host_half": 8000, "host_phase": 5000, "seed": 6, "saturate": False,
     "simulator": "icarus"},
]

RTL_FILES = ["sync_2ff.sv", "reset_sync.sv", "reset_control.sv", "host_rx.sv", "config_fifo.sv", "config_regs.sv"]

ACCEPT  = "accept"
NONE    = "none"
ATOMIC  = "atomic"
PREFIX  = "prefix"
CAUSES  = ["header", "payload", "length", "reset"]


# ----------------------------------------------------------------------------
# Case generation
# ----------------------------------------------------------------------------

class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.link = packets.HostLink()
        self.lines = []
        self.segments = []
        self.segment = None
        self.reset_slack = {cause: 0 for cause in CAUSES}
        self.new_segment()

    def new_segment(self):
        self.segment = {"packets": [], "requests": 0}

    def data_word(self):
        while True:
            value = self.random.getrandbits(32)
            if value >> 24 != 0xE5:
                return value

    def random_write(self, antenna_only=False, base_bias=0):
        choice = self.random.random()
        if antenna_only or choice < 0.55:
            antenna = self.random.randrange(4)
            if self.random.random() < base_bias:
                register = self.random.randrange(2)
            else:
                register = self.random.choice([0x00, 0x01, 0x02, 0x03, 0x10, 0x11, self.random.randrange(64)])
            return (packets.ANTENNA_REGISTER_BASE + 0x40 * antenna + register, self.data_word())
        if choice < 0.85:
            return (self.random.choice([0, 1, 2, 3, 4, 5, 6, self.random.randrange(64)]), self.data_word())
        return (self.random.choice([0x0040, 0x00FF, 0x0200, 0x8000, 0xFFFF,
                                    self.random.randrange(0x0200, 0x10000)]), self.data_word())

    def random_packet(self, writes=None, antenna_only=False, base_bias=0.0):
        if writes is None:
            count = self.random.randrange(packets.MAX_WRITES + 1)
            writes = [self.random_write(antenna_only, base_bias) for _ in range(count)]
        return packets.build_packet(
            writes,
            stream_id=self.random.getrandbits(8),
            version=self.random.getrandbits(3),
            header_word_b0=self.random.getrandbits(32),
            header_b=self.random.getrandbits(64),
            reserved=self.random.getrandbits(12),
            trailer_reserved=self.random.getrandbits(28),
            write_upper=[self.random.getrandbits(16) for _ in writes])

    def emit_packet(self, beats, kind=None):
        self.lines.append("packet %d" % len(beats))
        self.lines.extend("%016x" % beat for beat in beats)
        accepted = packets.check_packet(beats) == packets.VERDICT_ACCEPT
        if kind is None:
            kind = ACCEPT if accepted else NONE
            self.link.receive(beats)
            if accepted:
                for address, _ in packets.packet_writes(beats):
                    if packets.decode_address(address) == ("top", packets.REPORT_REQUEST):
                        self.segment["requests"] += 1
        writes = []
        if kind != NONE:
            for address, data in packets.packet_writes(beats):
                target = packets.decode_address(address)
                if target[0] == "antenna":
                    writes.append([target[1], target[2], data])
        self.segment["packets"].append({"kind": kind, "writes": writes})

    def command(self, text):
        self.lines.append(text)

    def check(self, tag):
        self.command("check %s" % tag)
        drops = {}
        for cause in CAUSES:
            base = self.link.drops[cause]
            drops[cause] = [base, min(base + self.reset_slack[cause], packets.COUNTER_MAX)]
        self.segment["tag"] = tag
        self.segment["drops"] = drops
        self.segment["top"] = {"%d" % register: value for register, value in self.link.top.items()}
        self.segments.append(self.segment)
        self.new_segment()

    # ------------------------------------------------------------------------
    # Scenarios
    # ------------------------------------------------------------------------

    def back_to_back(self, count, gap):
        self.command("gap %d" % gap)
        for _ in range(count):
            self.emit_packet(self.random_packet())
        self.check("back_to_back_gap%d" % gap)

    def failing_mix(self, count, gap):
        self.command("gap %d" % gap)
        for _ in range(count):
            good = self.random_packet()
            pick = self.random.randrange(9)
            if pick == 0:
                beats = packets.corrupt_header_crc(good, self.random.randrange(1, 512))
            elif pick == 1:
                beats = packets.corrupt_payload_crc(good, self.random.randrange(1, 1 << 20))
            elif pick == 2:
                beats = packets.corrupt_length(good, self.random.choice([-2, 2, 1, 0x100]))
            elif pick == 3:
                beats = packets.make_oversize(good, self.random.choice([9, 10, 12, 17]))
            elif pick == 4:
                beats = packets.truncate(good, self.random.choice([1, 2]))
            elif pick == 5:
                beats = packets.corrupt_payload_crc(packets.corrupt_header_crc(good, 3), 5)
            else:
                beats = good
            self.emit_packet(beats)
        self.check("failing_mix_gap%d" % gap)

    def oversize_then_good(self):
        self.command("gap 0")
        for total in [9, 10, 16]:
            self.emit_packet(packets.make_oversize(self.random_packet(), total))
            self.emit_packet(self.random_packet(writes=[self.random_write() for _ in range(packets.MAX_WRITES)]))
        self.check("oversize")

    def estimator_collisions(self, count):
        self.command("gap 0")
        self.command("estimator 60")
        for _ in range(count):
            self.emit_packet(self.random_packet(antenna_only=True, base_bias=0.6))
        self.command("estimator 0")
        self.command("idle 40")
        self.check("estimator")

    def reset_case(self, domain, beat, delay, gap=0):
        """A reset at a beat of an 8-beat packet, then an access right after it."""
        self.check("before_%s_%d_%d" % (domain, beat, delay))
        writes = [self.random_write(antenna_only=True) for _ in range(packets.MAX_WRITES)]
        beats = self.random_packet(writes=writes)
        count = len(beats)
        self.command("gap %d" % gap)
        self.command("reset %s %d %d" % (domain, beat, delay))
        after_trailer = beat >= count
        if domain == "core":
            kind = PREFIX if after_trailer else NONE
        elif domain == "host":
            kind = ATOMIC if after_trailer else NONE
        else:
            kind = PREFIX if after_trailer else NONE
        if domain in ("host", "both"):
            self.link.reset_host()
        if domain in ("core", "both"):
            self.link.reset_core()
        if domain == "core":
            if gap == 0 and beat <= count - 4:
                self.link.count(packets.VERDICT_RESET)
            elif gap > 0 or beat in (count - 3, count - 2):
                self.reset_slack["reset"] += 1
        self.emit_packet(beats, kind)
        self.command("gap 0")
        follow = [(0x0002, self.data_word())] + [self.random_write(antenna_only=True) for _ in range(3)]
        self.emit_packet(self.random_packet(writes=follow))
        self.check("after_%s_%d_%d" % (domain, beat, delay))
        if domain in ("host", "both"):
            self.reset_slack = {cause: 0 for cause in CAUSES}

    def host_reset_during_read(self):
        self.check("before_read_reset")
        self.command("gap 0")
        self.command("reset_on_read")
        writes = [self.random_write(antenna_only=True) for _ in range(packets.MAX_WRITES)]
        self.emit_packet(self.random_packet(writes=writes))
        self.link.reset_host()
        self.reset_slack = {cause: 0 for cause in CAUSES}
        self.command("idle 60")
        self.emit_packet(self.random_packet(writes=[(0x0004, self.data_word())]))
        self.check("after_read_reset")

    def host_reset_skewed(self):
        """A host reset whose pin falls 300 ps before the edge that stores the
        first beat of a packet and which reaches host_rx 600 ps after
        config_fifo, while the core side reads an open packet whose words wrap
        through FIFO word 0. The open packet must be applied as sent."""
        self.command("reset_now host")
        self.link.reset_host()
        self.reset_slack = {cause: 0 for cause in CAUSES}
        self.command("gap 0")
        # Six beats leave the pointers at 6, so the next packet takes words
        # 6, 7, 0 and 1, with its DELAY_BASE write of antenna 0 in word 0.
        writes = [self.random_write(antenna_only=True) for _ in range(3)]
        self.emit_packet(self.random_packet(writes=writes))
        self.command("idle 30")
        self.emit_packet(self.random_packet(writes=[(0x0100, 0x00000040)]))
        # The open packet's trailer is committed at the edge after its
        # transfer and published over the next four edges. Six idle cycles
        # after that transfer put the store of the next first beat, into
        # word 2, at the third edge after the publish, between the core edges
        # that read words 6 and 0. The bench fails the run if it is not.
        self.command("idle 6")
        self.command("reset_skewed 0 300 600")
        self.link.reset_host()
        self.emit_packet(packets.build_packet([(0x0003, 0x00000A06)]), NONE)
        self.command("gap 0")
        self.emit_packet(self.random_packet(writes=[(0x0002, self.data_word()), (0x0140, self.data_word())]))
        self.check("after_host_reset_skewed")

    def both_resets_now(self):
        self.command("reset_now both")
        self.link.reset_host()
        self.link.reset_core()
        self.reset_slack = {cause: 0 for cause in CAUSES}
        self.emit_packet(self.random_packet(writes=[(0x0006, self.data_word())]))
        self.check("after_both_now")

    def saturate(self):
        self.command("gap 0")
        single = packets.truncate(self.random_packet(), 1)
        for _ in range(packets.COUNTER_MAX + 5):
            self.lines.append("packet 1")
            self.lines.append("%016x" % single[0])
            self.link.count(packets.VERDICT_LENGTH)
            self.segment["packets"].append({"kind": NONE, "writes": []})
        self.check("saturate")

    def build(self, saturate):
        self.command("gap 0")
        self.emit_packet(self.random_packet(writes=[(0x0000, 0x000000F0), (0x0001, 0)]))
        self.check("first")
        self.back_to_back(40, 0)
        self.failing_mix(80, 0)
        self.oversize_then_good()
        self.back_to_back(30, 40)
        self.failing_mix(60, 30)
        self.estimator_collisions(60)
        for domain in ("core", "host", "both"):
            for beat in range(packets.MAX_BEATS):
                self.reset_case(domain, beat, 0)
            for delay in range(0, 21):
                self.reset_case(domain, packets.MAX_BEATS, delay)
        for _ in range(4):
            self.reset_case("core", self.random.randrange(packets.MAX_BEATS), 0, gap=30)
            self.reset_case("host", self.random.randrange(packets.MAX_BEATS + 1), 0, gap=30)
        for _ in range(3):
            self.host_reset_during_read()
        self.both_resets_now()
        self.failing_mix(40, 0)
        if saturate:
            self.saturate()
        self.back_to_back(10, 0)
        self.host_reset_skewed()


def generate(seed, saturate, directory):
    generator = Generator(seed)
    generator.build(saturate)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "cases.txt"), "w") as handle:
        handle.write("\n".join(generator.lines) + "\n")
    with open(os.path.join(directory, "expect.json"), "w") as handle:
        json.dump({"segments": generator.segments}, handle)


# ----------------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------------

def parse_log(path):
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                records.append(fields)
    return records


def match_packets(observed, expected_packets):
    positions = {0}
    for packet in expected_packets:
        writes = [tuple(write) for write in packet["writes"]]
        kind = packet["kind"]
        reached = set()
        for position in positions:
            if kind in (NONE, ATOMIC, PREFIX) or not writes:
                reached.add(position)
            if kind in (ACCEPT, ATOMIC) and observed[position:position + len(writes)] == writes:
                reached.add(position + len(writes))
            if kind == PREFIX:
                for length in range(1, len(writes) + 1):
                    if observed[position:position + length] == writes[:length]:
                        reached.add(position + length)
        positions = reached
        if not positions:
            return False
    return len(observed) in positions


def format_writes(writes):
    return " ".join("%d/%02x=%08x" % tuple(write) for write in writes) or "none"


def check(expect_path, log_path):
    with open(expect_path) as handle:
        segments = json.load(handle)["segments"]
    records = parse_log(log_path)
    misses = []
    ended = False
    estimator_cycles = {}
    estimator_writes = 0
    estimator_discards = 0
    for record in records:
        if record[0] == "ERROR":
            misses.append("bench: " + " ".join(record[1:]))
        elif record[0] == "END":
            ended = True
            if record[1] != "0":
                misses.append("bench reported %s errors" % record[1])
        elif record[0] == "EST":
            cycle, antenna, register, data, discard = int(record[1]), int(record[2]), int(record[3]), record[4], int(record[5])
            estimator_cycles[(cycle + 1, antenna)] = (register, data.lower(), discard)
    if not ended:
        misses.append("log has no END line")

    segment_index = 0
    observed = []
    requests = 0
    for record in records:
        if record[0] == "BUS":
            cycle, antenna, register, data = int(record[1]), int(record[2]), int(record[3]), record[4].lower()
            source = estimator_cycles.pop((cycle, antenna), None)
            if source is not None and source[2] == 0:
                estimator_writes += 1
                if (source[0], source[1]) != (register, data):
                    misses.append("cycle %d antenna %d: estimator write lost to the host" % (cycle, antenna))
                continue
            if source is not None:
                estimator_discards += 1
                if register not in (0, 1):
                    misses.append("cycle %d antenna %d: estimator write dropped without a base write" % (cycle, antenna))
            observed.append((antenna, register, int(data, 16)))
        elif record[0] == "REQ":
            requests += 1
        elif record[0] == "CHECK":
            if segment_index >= len(segments):
                misses.append("more checkpoints than expected")
                break
            segment = segments[segment_index]
            tag = record[1]
            if tag != segment["tag"]:
                misses.append("checkpoint %s where %s was expected" % (tag, segment["tag"]))
            if not match_packets(observed, segment["packets"]):
                misses.append("%s: register bus writes do not match the accepted packets" % tag)
                sent = [tuple(write) for packet in segment["packets"] if packet["kind"] == ACCEPT
                        for write in packet["writes"]]
                if len(observed) <= 12 and len(sent) <= 12:
                    misses.append("%s: antenna/register=data seen %s, sent in accepted packets %s" % (
                        tag, format_writes(observed), format_writes(sent)))
            if requests != segment["requests"]:
                misses.append("%s: %d report requests, expected %d" % (tag, requests, segment["requests"]))
            for index, cause in enumerate(CAUSES):
                value = int(record[2 + index])
                low, high = segment["drops"][cause]
                if not low <= value <= high:
                    misses.append("%s: drop_%s %d, expected %d to %d" % (tag, cause, value, low, high))
            for index, register in enumerate([0, 2, 3, 4, 5, 6]):
                value = int(record[6 + index], 16)
                wanted = segment["top"]["%d" % register]
                if value != wanted:
                    misses.append("%s: register %d is %08x, expected %08x" % (tag, register, value, wanted))
            segment_index += 1
            observed = []
            requests = 0
    for (cycle, antenna), source in estimator_cycles.items():
        if source[2] == 0:
            misses.append("cycle %d antenna %d: accepted estimator write never reached the bus" % (cycle, antenna))
        else:
            misses.append("cycle %d antenna %d: estimator write discarded with no host write" % (cycle, antenna))
    if segment_index != len(segments):
        misses.append("%d of %d checkpoints reached" % (segment_index, len(segments)))
    summary = {"checkpoints": segment_index, "estimator_writes": estimator_writes,
               "estimator_discards": estimator_discards}
    return misses, summary


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(directory, rtl, host_reset):
    """Verilator with random initial state, and Icarus with an unknown one."""
    os.makedirs(directory, exist_ok=True)
    sources = [os.path.join(rtl, name) for name in RTL_FILES]
    sources.append(os.path.join(HERE, "host_unit_tb.sv"))
    defines = ["-DHOST_RESET_SYNC_ONLY"] if host_reset == "sync" else []
    verilator = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "host_unit_tb",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                 "--Mdir", os.path.join(directory, "obj_dir"), "-o", "host_unit_tb"] + defines + sources
    icarus_image = os.path.join(directory, "host_unit_tb.vvp")
    icarus = ["iverilog", "-g2012", "-s", "host_unit_tb", "-o", icarus_image] + defines + sources
    for command in (verilator, icarus):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            raise SystemExit("%s build failed" % command[0])
    return {"verilator": [os.path.join(directory, "obj_dir", "host_unit_tb")],
            "icarus": ["vvp", "-n", icarus_image]}


def run(directory, only, rtl, host_reset):
    images = build(directory, rtl, host_reset)
    failed = 0
    for variant in VARIANTS:
        if only and variant["name"] not in only:
            continue
        folder = os.path.join(directory, variant["name"])
        generate(variant["seed"], variant["saturate"], folder)
        log_path = os.path.join(folder, "run.log")
        command = images[variant.get("simulator", "verilator")] + [
                   "+cases=%s" % os.path.join(folder, "cases.txt"),
                   "+log=%s" % log_path,
                   "+core_half=%d" % variant["core_half"],
                   "+host_half=%d" % variant["host_half"],
                   "+host_phase=%d" % variant["host_phase"],
                   "+seed=%d" % variant["seed"],
                   "+verilator+rand+reset+2",
                   "+verilator+seed+%d" % variant["seed"]]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
        except subprocess.TimeoutExpired:
            print("HOST %-11s FAIL time-out" % variant["name"])
            failed += 1
            continue
        if result.returncode != 0 or not os.path.exists(log_path):
            print("HOST %-11s FAIL simulator exit %d" % (variant["name"], result.returncode))
            failed += 1
            continue
        misses, summary = check(os.path.join(folder, "expect.json"), log_path)
        verdict = "PASS" if not misses else "FAIL"
        print("HOST %-11s %s checkpoints %d estimator writes %d discarded %d" % (
            variant["name"], verdict, summary["checkpoints"], summary["estimator_writes"],
            summary["estimator_discards"]))
        for miss in misses[:20]:
            print("  " + miss)
        failed += bool(misses)
    print("HOST UNIT %s" % ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default=os.path.join(ROOT, "build", "host"))
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    run_parser.add_argument("--host-reset", choices=["clocked", "sync"], default="clocked",
                            help="host-side unit resets: clocked, as in fsc_top (host_rx's rst_n on "
                                 "host_rst_n_sync, its rst_n_clocked and config_fifo's on "
                                 "host_rst_n_clocked), or sync, both units on host_rst_n_sync for RTL "
                                 "without host_rst_n_clocked")
    generate_parser = sub.add_parser("generate")
    generate_parser.add_argument("--seed", type=int, default=1)
    generate_parser.add_argument("--saturate", action="store_true")
    generate_parser.add_argument("--out", required=True)
    check_parser = sub.add_parser("check")
    check_parser.add_argument("--expect", required=True)
    check_parser.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.action == "run":
        return run(arguments.build, arguments.only, arguments.rtl, arguments.host_reset)
    if arguments.action == "generate":
        generate(arguments.seed, arguments.saturate, arguments.out)
        return 0
    misses, _ = check(arguments.expect, arguments.log)
    for miss in misses:
        print(miss)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
