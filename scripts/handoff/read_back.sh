#!/usr/bin/env bash
# ============================================================================
# read_back.sh
# Read-back of one level's handed-off views
# ============================================================================
# read_back.sh LEVEL HANDOFF_DIR PLATFORM_DIR SCRATCH_DIR [THREADS [OWNCHECKS_DIR]]

# Shown to fail on bad input, on a copy of run 11's views of fsc_antenna
# with one file cut to half its size:
#   fsc_antenna.lef
#     prints 'READ fsc_antenna lef_read 3 FAIL' (LEFPARS-1) and exits 1.
#   fsc_antenna_typ.lib
#     prints 'READ fsc_antenna lib_typ unreadable FAIL' (STA-1866) and exits 1.
#   fsc_antenna.v, fsc_antenna.pg.v
#     print 'READ fsc_antenna netlist_link 2 FAIL' and
#     'READ fsc_antenna power_netlist_link 2 FAIL' (STA-0171) and exit 1.
#   fsc_antenna_slow_1p08V_125C.spef
#     prints 'READ fsc_antenna spef_slow unreadable FAIL' (STA-1670) and exits 1.
#   fsc_antenna_shift_fast_1p32V_m40C.sdc
#     prints 'READ fsc_antenna sdc_shift_fast_1p32V_m40C 1 FAIL' and exits 1.
#   fsc_antenna.gds
#     prints 'READ fsc_antenna gds_read unreadable FAIL' and exits 1.
# With the 100th net's section taken out of fsc_antenna_fast_1p32V_m40C.spef,
# it prints 'READ fsc_antenna spef_fast_unannotated 1 FAIL' (_26237_/Y), and
# make handoff-check exits 2, as it does on a folder without the top's views.
# Its part=clock corner=slow session, given run 24's fsc_top_slow.lib with
# the derated latency (3.09618 ns) as the max_clock_tree_path rise value,
# prints 'READ fsc_top clock_latency_slow 3.096:2.949 FAIL', and given run
# 24's own flat-func-slow.log, which has no clock_latency_slow line,
# 'READ fsc_top clock_latency_slow 2.949:none FAIL'. Both exit 1.
set -uo pipefail

level=${1:?usage: read_back.sh LEVEL HANDOFF_DIR PLATFORM_DIR SCRATCH_DIR [THREADS [OWNCHECKS_DIR]]}
handoff=${2:?usage: read_back.sh LEVEL HANDOFF_DIR PLATFORM_DIR SCRATCH_DIR [THREADS [OWNCHECKS_DIR]]}
platform=${3:?usage: read_back.sh LEVEL HANDOFF_DIR PLATFORM_DIR SCRATCH_DIR [THREADS [OWNCHECKS_DIR]]}
scratch=${4:?usage: read_back.sh LEVEL HANDOFF_DIR PLATFORM_DIR SCRATCH_DIR [THREADS [OWNCHECKS_DIR]]}
export READ_BACK_THREADS=${5:-4}
ownchecks=${6:-$(dirname "$handoff")/ownchecks}
here=$(dirname "$0")
views=$handoff/$level
mkdir -p "$scratch"
failed=""

# ============================================================================
# OpenROAD: abstract, timing views, netlists, parasitics, constraints
# ============================================================================
for part in abstract netlist power; do
    log=$scratch/$level-$part.log
    "$here/read_back.tcl" level="$level" part=$part handoff="$handoff" platform="$platform" \
        scratch="$scratch" > "$log" 2>&1 || failed="$failed $part"
    grep -E '^(READ|  )' "$log"
done

# The top's clock latency at the corners of the flat check
if [ "$level" = fsc_top ]; then
    for corner in slow fast; do
        log=$scratch/$level-clock-$corner.log
        "$here/read_back.tcl" level="$level" part=clock corner=$corner handoff="$handoff" platform="$platform" \
            scratch="$scratch" ownchecks="$ownchecks" > "$log" 2>&1 || failed="$failed clock_$corner"
        grep -E '^(READ|  )' "$log"
    done
fi

# The same design with and without its supply pins
plain=$(sed -n "s/^READ $level instances \([0-9]*\) PASS$/\1/p" "$scratch/$level-netlist.log")
power=$(sed -n "s/^READ $level power_instances \([0-9]*\) PASS$/\1/p" "$scratch/$level-power.log")
if [ -n "$plain" ] && [ "$plain" = "$power" ]; then
    echo "READ $level netlists_alike $plain PASS"
else
    echo "READ $level netlists_alike ${plain:-none}:${power:-none} FAIL"
    failed="$failed netlists"
fi

# ============================================================================
# KLayout: layout
# ============================================================================
# The SRAMs and blocks in the netlist must each be placed as often in the
# layout's top cell.
allowed=$(sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' "$platform/config.mk")
if [ -z "$allowed" ]; then
    echo "READ $level gds_allowed_empty none FAIL"
    failed="$failed layout"
else
    cells=$(grep -oE '^ (RM_IHPSG13_[A-Za-z0-9_]+|fsc_antenna) ' "$views/$level.v" | sort | uniq -c \
            | awk '{print $2 "=" $1}')
    log=$scratch/$level-layout.log
    "$PYTHON_EXE" "$here/read_layout.py" "$views/$level.gds" "$level" "$allowed" $cells > "$log" 2>&1 \
        || failed="$failed layout"
    cat "$log"
fi

if [ -n "$failed" ]; then
    echo "read-back of $level FAILED:$failed"
    exit 1
fi
echo "read-back of $level passed"
