#!/bin/sh
# Timed link reset simulation

# Usage: scripts/link_reset_timed_sim.sh [options] DATABASE_DIR | --rtl
#   DATABASE_DIR holds 6_final.odb, 6_final.v, 6_final.sdc and 6_final.spef (timed at the slow corner),
#   or 1_2_yosys.v (the synthesized netlist, at zero delay).
#   --out DIR      work folder (build/netsim/link_reset_timed)
#   --jobs N       parallel simulations, at most 6 (6)
#   --step PS      offset step, at most 50 ps (50)
#   --first PS     first offset (0)
#   --count N      offsets (enough to cover one clk_core period)
#   --speed-only   measure the simulator speed and stop
core_period_ps=9708
jobs=6
step=50
first=0
count=
out=build/netsim/link_reset_timed
mode=
database=
speed_only=
speed_cycles=2000
: "${PDK_ROOT:=/opt/pdk}"
: "${FLOW_HOME:=/opt/orfs/flow}"
export PDK_ROOT FLOW_HOME

fail() {
    echo "link-reset-timed: FAIL $1"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) mode=rtl; shift ;;
        --out) out=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --step) step=$2; shift 2 ;;
        --first) first=$2; shift 2 ;;
        --count) count=$2; shift 2 ;;
        --speed-only) speed_only=1; shift ;;
        -*) fail "unknown option $1" ;;
        *) database=$1; shift ;;
    esac
done

# Work from the checkout, with paths given from the caller's folder
absolute() {
    case $1 in
        /*) echo "$1" ;;
        *) echo "$PWD/$1" ;;
    esac
}
out=$(absolute "$out")
[ -n "$database" ] && database=$(absolute "$database")
cd "$(dirname "$0")/.." || exit 1
project=$PWD
. tests/netlist_sim/cell_models.sh

# Check the request
[ "$jobs" -ge 1 ] && [ "$jobs" -le 6 ] || fail "--jobs takes 1 to 6"
[ "$step" -ge 1 ] && [ "$step" -le 50 ] || fail "--step takes 1 to 50 ps"
[ -n "$count" ] || count=$(( (core_period_ps + step - 1) / step ))
if [ -z "$mode" ]; then
    [ -n "$database" ] || fail "give a database folder or --rtl"
    if [ -r "$database/6_final.odb" ]; then
        mode=timed
        odb=$database/6_final.odb
        netlist=$database/6_final.v
        sdc=$database/6_final.sdc
        spef=$database/6_final.spef
        [ -r "$database/6_final_slow.spef" ] && spef=$database/6_final_slow.spef
        for file in "$netlist" "$sdc" "$spef"; do
            [ -r "$file" ] || fail "cannot read $file"
        done
    elif [ -r "$database/1_2_yosys.v" ]; then
        mode=synth
        netlist=$database/1_2_yosys.v
    else
        fail "$database has neither 6_final.odb nor 1_2_yosys.v"
    fi
fi
for tool in iverilog vvp python3 jq; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ "$mode" = timed ] && ! command -v openroad > /dev/null && fail "openroad not found"
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out"/*.log "$out"/*.vvp "$out/obj"
echo "link-reset-timed: $mode run in $out, $count offsets from $first ps in steps of $step ps, $jobs jobs"

# Stamp each line of a simulation log with the wall clock
stamp() {
    python3 -u -c '
import sys, time
for line in sys.stdin:
    sys.stdout.write("%.3f %s" % (time.time(), line))
    sys.stdout.flush()
'
}

# Prepare the design view
defines=
case $mode in
    rtl)
        # Verilator runs the RTL, as for the long bench run, with the kit's SRAM model and a model of the clock gate
        design_files=
        for file in $(jq -r '.files[]' design.json); do
            [ -r "$file" ] || fail "cannot read $file"
            design_files="$design_files $project/$file"
        done
        cat > "$out/link_reset_timed_probes.svh" <<'EOF'
`define PROBE_WORD_INDEX dut.u_out.word_index
`define PROBE_BURST_VALID dut.u_ctrn.burst_valid
`define PROBE_FIFO_LIVE dut.u_out.fifo_live
EOF
        ;;
    synth)
        # Take the synthesized netlist as it is, at zero delay, and find the probed flops by their register names
        : > "$out/flops.txt"
        for register in 'u_out.word_index[4]' 'u_out.word_index[3]' 'u_out.word_index[2]' 'u_out.word_index[1]' \
            'u_out.word_index[0]' 'u_ctrn.burst_valid' 'u_out.u_sync_link_reset.q'; do
            awk -v name="$register" '$1 ~ /^sg13g2_/ && index($2, "\\" name "$") == 1 { print $2 }' "$netlist" \
                > "$out/flop.txt"
            [ "$(grep -c . "$out/flop.txt")" -eq 1 ] || fail "no single flop for $register in $netlist"
            cat "$out/flop.txt" >> "$out/flops.txt"
        done
        {
            printf '`define PROBE_WORD_INDEX {'
            head -5 "$out/flops.txt" | sed 's/^\(.*\)$/dut.\1 .Q/' | paste -sd, | sed 's/,/, /g' | tr -d '\n'
            echo '}'
            echo "\`define PROBE_BURST_VALID dut.$(sed -n 6p "$out/flops.txt") .Q"
            echo "\`define PROBE_FIFO_LIVE dut.$(sed -n 7p "$out/flops.txt") .Q"
        } > "$out/link_reset_timed_probes.svh"
        echo "link-reset-timed: probes $(paste -sd' ' "$out/flops.txt")"
        design_files=$netlist
        prepare_cell_models "$out/models" || fail "cell models"
        compile_flags=
        ;;
    timed)
        # Write the SDF, then rework the netlist and the SDF together for Icarus: plain instance names, tiles
        # by placement, and the wire and SRAM output delays written into the netlist
        echo "link-reset-timed: writing the slow-corner SDF from $odb with $(basename "$spef")"
        TIMED_ODB=$odb TIMED_SDC=$sdc TIMED_SPEF=$spef TIMED_WORK=$out PROJECT_DIR=$project \
            timeout -k 30 1800 openroad -threads 1 -no_init -exit scripts/link_reset_timed_sdf.tcl \
            > "$out/sdf.log" 2>&1 || fail "openroad stopped writing the SDF (see $out/sdf.log)"
        grep '^timed-sdf:\|^rc_corners:' "$out/sdf.log" | sed 's/^/link-reset-timed: /'
        views=$PDK_ROOT/ihp-sg13g2/libs.ref
        libraries="$views/sg13g2_stdcell/verilog/sg13g2_stdcell.v $views/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        # shellcheck disable=SC2086
        python3 scripts/link_reset_timed_prepare.py --netlist "$netlist" --models $libraries --sdf "$out/design.sdf" \
            --locations "$out/locations.txt" --out-sdf "$out/plain.sdf" --out-netlist "$out/netlist.v" \
            --out-probes "$out/link_reset_timed_probes.svh" > "$out/prepare.log" 2>&1
        status=$?
        sed 's/^prepare:/link-reset-timed:/' "$out/prepare.log"
        [ $status -eq 0 ] || fail "cannot prepare the netlist and the SDF (see $out/prepare.log)"
        design_files=$out/netlist.v

        # Take the kit's cells at 1 ps precision, because their 10 ps would round every annotated delay
        # The SRAM's functional view changes A_DOUT on A_CLK, and the netlist then delays each bit by the
        # SDF's clock-to-output delay, so that a read lands in the capture flops one cycle later as in silicon
        # even though the SRAM clock runs about 0.8 ns early.
        mkdir -p "$out/models"
        sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$views/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
            > "$out/models/sg13g2_stdcell.v" || fail "cannot copy the cell models"
        grep -q '`timescale 1ns/10ps' "$out/models/sg13g2_stdcell.v" && fail "a cell model keeps 10 ps precision"
        MODEL_FILES="$out/models/sg13g2_stdcell.v $views/sg13g2_stdcell/verilog/sg13g2_udp.v"
        MODEL_FILES="$MODEL_FILES $views/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        MODEL_FILES="$MODEL_FILES $views/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        MODEL_DEFINES=-DFUNCTIONAL
        compile_flags="-gspecify -Tmax"
        defines="-DTIMED_SDF=\"$out/plain.sdf\""
        ;;
esac

# Compile once for every job
echo "link-reset-timed: compiling"
if [ "$mode" = rtl ]; then
    command -v verilator > /dev/null || fail "verilator not found"
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    # shellcheck disable=SC2086
    timeout -k 30 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j "$jobs" -I"$out" --Mdir "$out/obj" \
        --top-module link_reset_timed_tb -o sim $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/cells/sg13g2_slgcp_1.sv $design_files \
        tests/netlist_sim/link_reset_timed_tb.sv > "$out/compile.log" 2>&1
    status=$?
    simulator="$out/obj/sim"
else
    # shellcheck disable=SC2086
    timeout -k 30 1200 iverilog -g2012 -gsupported-assertions $compile_flags $MODEL_DEFINES $defines -I "$out" \
        -o "$out/sim.vvp" -s link_reset_timed_tb tests/netlist_sim/link_reset_timed_tb.sv $design_files $MODEL_FILES \
        > "$out/compile.log" 2>&1
    status=$?
    simulator="vvp -n $out/sim.vvp"
fi
grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes\|Timing checks are not supported\|^%Warning' \
    "$out/compile.log" | grep -i 'error\|sorry' | head -20
[ $status -eq 0 ] || fail "the compiler stopped with status $status (see $out/compile.log)"

# Read one simulation log: annotation problems, then the verdict
check_log() {
    log=$1
    sdf_errors=$(grep -c 'SDF ERROR\|VPI error' "$log")
    if [ "$sdf_errors" -ne 0 ]; then
        echo "link-reset-timed: $sdf_errors SDF errors in $log, for example:"
        grep -m 3 'SDF ERROR\|VPI error' "$log"
        return 1
    fi
    grep -q ' link_reset_timed_tb: PASS$' "$log"
}

# Measure the speed on a short run
echo "link-reset-timed: measuring the speed over $speed_cycles clk_core cycles"
load_start=$(date +%s.%N)
timeout -k 30 3600 $simulator "+speed_cycles=$speed_cycles" 2>&1 | stamp > "$out/speed.log"
speed_start=$(grep ' link_reset_timed_tb: speed start' "$out/speed.log" | cut -d' ' -f1)
speed_end=$(grep ' link_reset_timed_tb: speed end' "$out/speed.log" | cut -d' ' -f1)
[ -n "$speed_start" ] && [ -n "$speed_end" ] || fail "the speed run did not finish (see $out/speed.log)"
grep ' link_reset_timed_tb: delay probe\| link_reset_timed_tb: FAIL' "$out/speed.log" | cut -d' ' -f2-
check_log "$out/speed.log" || fail "the speed run failed (see $out/speed.log)"
speed=$(awk -v a="$speed_start" -v b="$speed_end" -v n="$speed_cycles" 'BEGIN { printf "%.0f", n / (b - a + 0.001) }')
load=$(awk -v a="$load_start" -v b="$speed_start" 'BEGIN { printf "%.0f", b - a }')

# Size the run: frame 0, then one frame for every 21 trials, at 128 shots of about P + 4 cycles each
per_job=$(( (count + jobs - 1) / jobs ))
frames=$(( 1 + (per_job + 20) / 21 ))
cycles=$(( frames * 128 * 260 + 4000 ))
estimate=$(awk -v c="$cycles" -v s="$speed" -v l="$load" 'BEGIN { printf "%.0f", (l + c / s) / 60 }')
echo "link-reset-timed: $speed clk_core cycles a second after $load s of loading and annotation"
echo "link-reset-timed: $per_job offsets a job need about $cycles cycles, about $estimate min a job"
[ -n "$speed_only" ] && exit 0

# Give each job three times its estimate, and refuse a run that would take more than a working day
[ "$estimate" -le 480 ] || fail "about $estimate min a job is too long; give more jobs or fewer offsets"
job_limit=$(( estimate * 180 + 1800 ))

# Split the offsets into one contiguous range a job
start_time=$(date +%s)
job=0
offset=$first
left=$count
while [ $left -gt 0 ]; do
    share=$(( (left + jobs - job - 1) / (jobs - job) ))
    echo "link-reset-timed: job $job runs $share offsets from $offset ps"
    ( timeout -k 30 $job_limit $simulator "+first_offset_ps=$offset" "+offset_step_ps=$step" \
        "+offset_count=$share" 2>&1 | stamp > "$out/job$job.log" ) &
    offset=$(( offset + share * step ))
    left=$(( left - share ))
    job=$(( job + 1 ))
done
wait
wall=$(( $(date +%s) - start_time ))

# Collect the verdicts
failed=0
trials=0
for log in "$out"/job*.log; do
    grep ' link_reset_timed_tb: trial .*FAIL\| link_reset_timed_tb: FAIL' "$log" | cut -d' ' -f2- | cut -c1-400
    grep ' link_reset_timed_tb: delay probe' "$log" | cut -d' ' -f2-
    run=$(sed -n 's/.* link_reset_timed_tb: \([0-9]*\) of [0-9]* trials run.*/\1/p' "$log")
    trials=$(( trials + ${run:-0} ))
    seconds=$(awk 'NR == 1 { first = $1 } { last = $1 } END { printf "%.0f", last - first }' "$log")
    echo "link-reset-timed: $(basename "$log" .log): ${run:-0} trials in $seconds s"
    if ! check_log "$log"; then
        echo "link-reset-timed: $(basename "$log") failed"
        failed=$(( failed + 1 ))
    fi
done
failing=$(grep -h ' link_reset_timed_tb: trial [0-9]* offset .*FAIL' "$out"/job*.log \
    | sed 's/.* offset \([0-9.]*\) ns.*/\1/' | tr '\n' ' ')
echo "link-reset-timed: $trials of $count trials run in $wall s"
[ -n "$failing" ] && echo "link-reset-timed: failing offsets (ns): $failing"
[ $failed -eq 0 ] && [ $trials -eq "$count" ] || fail "$failed of $job jobs failed"
echo "link-reset-timed: PASS"
