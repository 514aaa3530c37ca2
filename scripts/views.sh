#!/bin/bash
# Hand-off views

set -u
action=$1
results=$2
views=$3
work=$4

project=$(pwd)
signoff_report=${SIGNOFF_REPORT:-build/signoff/beardfish_dec/report.json}
# Name the sign-off run after the checkout, as the run records do, unless SIGNOFF_RUN gives its name
signoff_run=${SIGNOFF_RUN:-final-$(git rev-parse --short HEAD)}
cell_list=${CELL_LIST:-build/flow/cells}
platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
corners="slow typ fast"
slack_tolerance=0.002
view_tolerance=0.010
jobs_at_once=3

# SHA-256 with which the sign-off run read the views' source database
# The report lists every database it read, so the one under this results folder is taken: with a
# [frozen] table the start database is listed too.
signed_database_hash() {
    jq -r --arg key "$results/6_final.odb" '.inputs[$key] // empty' "$signoff_report"
}

# Corner names of the Liberty files
full_corner() {
    case $1 in
        slow) echo slow_1p08V_125C ;;
        typ) echo typ_1p20V_25C ;;
        fast) echo fast_1p32V_m40C ;;
    esac
}

# Cell and SRAM Liberty of a corner, from the platform or the kit
libraries() {
    local corner=$1 source=${2:-platform} sram_corner
    sram_corner=$(full_corner $corner)
    [ $corner = fast ] && sram_corner=fast_1p32V_m55C
    if [ $source = kit ]; then
        echo "$kit_lib/sg13g2_stdcell_$(full_corner $corner).lib ${sram_lib}_$sram_corner.lib"
    else
        echo "$platform_lib/sg13g2_stdcell_$(full_corner $corner).lib ${sram_lib}_$sram_corner.lib"
    fi
}

fail() {
    echo "views: FAIL $*"
    exit 1
}

# Run a tool session in the background with its own log, at most jobs_at_once together
running=0
failed_jobs=0
start() {
    local name=$1
    shift
    if [ $running -ge $jobs_at_once ]; then
        wait -n || failed_jobs=$((failed_jobs + 1))
        running=$((running - 1))
    fi
    echo "views: start $name"
    ( "$@" > "$work/$name.log" 2>&1 || { echo "views: $name FAILED, see $work/$name.log"; tail -n 5 "$work/$name.log"; exit 1; } ) &
    running=$((running + 1))
}
finish() {
    while [ $running -gt 0 ]; do
        wait -n || failed_jobs=$((failed_jobs + 1))
        running=$((running - 1))
    done
    [ $failed_jobs -eq 0 ] || fail "$failed_jobs sessions failed"
}

openroad_session="openroad -no_init -no_splash -threads 1 -exit"
sta_session="sta -no_init -no_splash -threads 1 -exit"

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain -- Makefile scripts constraints flow)" ]; then
    commit="$commit with uncommitted changes"
fi
odb=$results/6_final.odb
mkdir -p "$work"

write_views() {
    [ -f "$odb" ] || fail "$odb is missing"
    case $views in
        build/*) ;;
        *) fail "the views folder must lie under build/, not $views" ;;
    esac
    mkdir -p "$views"
    rm -f "$views"/*

    # Copy the database, layout, netlist and cell lists
    echo "views: copying the database, GDS and netlist of $results"
    cp "$odb" "$views/beardfish_dec.odb"
    cp "$results/6_final.gds" "$views/beardfish_dec.gds"
    cp "$results/6_final.v" "$views/beardfish_dec.v"
    cp "$cell_list/allowed_cells.txt" "$cell_list/excluded_cells.txt" "$views/" || fail "cell lists missing in $cell_list"

    # Scale the extraction for each corner
    # Sign-off scales the capacitance of one extraction by 1.12 at slow and 0.88 at fast in the SPEF header.
    for entry in slow:1.12 typ:1 fast:0.88; do
        corner=${entry%%:*}
        scale=${entry##*:}
        echo "views: SPEF $corner, C_UNIT $scale PF"
        awk -v scale=$scale 'NR < 40 && /^\*C_UNIT 1 PF$/ { print "*C_UNIT " scale " PF"; count++; next } { print } END { exit count != 1 }' \
            "$results/6_final.spef" > "$views/beardfish_dec_$corner.spef" || fail "no '*C_UNIT 1 PF' line in $results/6_final.spef"
    done

    # Write the abstract and the mode constraints at each corner
    export PROJECT_DIR=$project VIEWS_ODB=$odb VIEWS_ODB_LABEL=$odb VIEWS_COMMIT="$commit"
    start lef env VIEWS_LEF="$views/beardfish_dec.lef" $openroad_session scripts/views_lef.tcl
    for mode in func shift; do
        for corner in $corners; do
            start sdc_${mode}_$corner env VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_SDC="$views/beardfish_dec_${mode}_$corner.sdc" \
                VIEWS_LIBS="$(libraries $corner)" VIEWS_SPEF="$views/beardfish_dec_$corner.spef" $openroad_session scripts/views_sdc.tcl
        done
    done
    finish

    # Write the Liberty views from the functional constraints without drivers
    for corner in $corners; do
        grep -v '^set_driving_cell' "$views/beardfish_dec_func_$corner.sdc" > "$work/view_func_$corner.sdc"
        start lib_$corner env VIEWS_CORNER=$corner VIEWS_LIB="$views/beardfish_dec_$corner.lib" VIEWS_LIB_SDC="$work/view_func_$corner.sdc" \
            VIEWS_LIBS="$(libraries $corner)" VIEWS_SPEF="$views/beardfish_dec_$corner.spef" $openroad_session scripts/views_lib.tcl
    done

    # Measure excluded cells and the hold-buffer share
    start check_final env FINAL_ODB=$odb FINAL_SECTIONS="cells hold" $openroad_session scripts/check_final.tcl
    finish
    write_report
    echo "views: written to $views"
}

write_report() {
    local report=$views/handoff.txt figure status database_hash signed_hash
    figure() {
        sed -n "s/^check_final: FIGURE $1 //p" "$work/check_final.log"
    }
    grep -q "^check_final: .* 0 failed" "$work/check_final.log" || fail "scripts/check_final.tcl failed, see $work/check_final.log"
    [ -n "$(figure hold_share_pct)" ] && [ -n "$(figure excluded_cells)" ] || fail "no hold or cell figures in $work/check_final.log"
    database_hash=$(sha256sum "$odb" | cut -d' ' -f1)
    signed_hash=$(signed_database_hash)
    if [ "$database_hash" = "$signed_hash" ]; then
        status="the database that the flow built at commit ${signoff_run##*-} and run $signoff_run signed off (verdict $(jq -r .verdict "$signoff_report"), same SHA-256)"
    else
        status="NOT the database of run $signoff_run (SHA-256 differs)"
    fi
    {
        echo "Beardfish-DEC hand-off views"
        echo
        echo "Source database: $odb"
        echo "SHA-256 $database_hash, $status."
        echo "Views written by make views at commit $commit."
        echo
        echo "Measured on the database (scripts/check_final.tcl, sections cells and hold)"
        echo "  excluded cells in the final netlist: $(figure excluded_cells)"
        echo "  drive-1 buffers and inverters on clock nets: $(figure clock_net_banned_cells)"
        echo "  hold buffers: $(figure hold_buffers), $(figure hold_share_pct)% of cell area (limit 8%)"
        echo "    at SRAM inputs $(figure hold_share_sram_pct)%, ports $(figure hold_share_port_pct)%, scan $(figure hold_share_scan_pct)%, other $(figure hold_share_other_pct)%"
        sed -n 's/^check_final: \(PASS\|FAIL\) /  \1 /p' "$work/check_final.log"
        echo
        echo "Files (each from the database of run $signoff_run, written at commit $commit)"
        printf "  %-32s %s\n" \
            beardfish_dec.odb "routed database, copy of 6_final.odb" \
            beardfish_dec.gds "layout, copy of 6_final.gds" \
            beardfish_dec.v "gate-level netlist, copy of 6_final.v (antenna diodes and fill left out)" \
            beardfish_dec.lef "abstract, write_abstract_lef -bloat_occupied_layers (scripts/views_lef.tcl)" \
            "beardfish_dec_CORNER.spef" "parasitics of 6_final.spef, C_UNIT 1.12 (slow), 1 (typ), 0.88 (fast) PF" \
            "beardfish_dec_MODE_CORNER.sdc" "constraints/beardfish_dec_MODE.sdc as timed at the corner (scripts/views_sdc.tcl)" \
            "beardfish_dec_CORNER.lib" "timing model of the func mode without port drivers or derates (scripts/views_lib.tcl)" \
            allowed_cells.txt "cell list that bound the flow ($cell_list)" \
            excluded_cells.txt "cells excluded from the flow ($cell_list)"
        echo
        echo "Liberty read with the views: the platform's cell Liberty ($platform_lib) and the kit's SRAM Liberty,"
        echo "at slow 1.08 V 125 C, typ 1.20 V 25 C and fast 1.32 V -40 C (SRAM -55 C), as sign-off reads them."
        echo
        (cd "$views" && sha256sum $(ls | grep -v handoff.txt)) | sed 's/^/  /'
    } > "$report"
    echo "views: hand-off report $report"
}

# Slack of the views in plain OpenSTA against sign-off
check_slack() {
    local mode corner source
    [ -f "$signoff_report" ] || fail "$signoff_report is missing"
    database_hash=$(sha256sum "$views/beardfish_dec.odb" | cut -d' ' -f1)
    signed_hash=$(signed_database_hash)
    [ "$database_hash" = "$signed_hash" ] || fail "$views/beardfish_dec.odb is not the database of $signoff_report"
    for mode in func shift; do
        for entry in slow:platform fast:platform typ:platform slow:kit fast:kit; do
            corner=${entry%%:*}
            source=${entry##*:}
            start slack_${mode}_${corner}_$source env VIEWS="$views" VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_LIB_LABEL=$source \
                VIEWS_LIBS="$(libraries $corner $source)" $sta_session scripts/views_slack.tcl
        done
    done
    finish

    # The netlist leaves out the antenna diodes, so the SPEF may name only those objects that it lacks
    local strangers
    strangers=$(grep -h "not found" "$work"/slack_*.log | grep -vc "ANTENNA_[0-9]*")
    [ "$strangers" -eq 0 ] || fail "$strangers SPEF objects other than antenna diodes are missing from the netlist"
    echo "views: SPEF objects missing from the netlist: $(grep -h "not found" "$work/slack_func_slow_platform.log" | wc -l) lines, antenna diodes only"

    local table=$work/slack_table.txt errors=0 line setup hold signed_setup signed_hold
    printf "%-6s %-5s %-9s %10s %10s %10s %10s %9s %9s\n" mode corner liberty setup signoff hold signoff d_setup d_hold > "$table"
    for mode in func shift; do
        for entry in slow:platform fast:platform typ:platform slow:kit fast:kit; do
            corner=${entry%%:*}
            source=${entry##*:}
            line=$(grep "^views_slack: RESULT $mode $corner $source " "$work/slack_${mode}_${corner}_$source.log")
            [ -n "$line" ] || { echo "views: FAIL no result in $work/slack_${mode}_${corner}_$source.log"; errors=$((errors + 1)); continue; }
            setup=$(echo "$line" | awk '{print $7}')
            hold=$(echo "$line" | awk '{print $9}')
            signed_setup=$(jq -r ".figures[\"setup_slack_${mode}_$(full_corner $corner)_ns\"]" "$signoff_report")
            signed_hold=$(jq -r ".figures[\"hold_slack_${mode}_$(full_corner $corner)_ns\"]" "$signoff_report")
            [ "$signed_setup" != null ] && [ "$signed_hold" != null ] || { echo "views: FAIL no sign-off slack for $mode $corner"; errors=$((errors + 1)); continue; }
            awk -v m=$mode -v c=$corner -v l=$source -v s=$setup -v ss=$signed_setup -v h=$hold -v sh=$signed_hold \
                'BEGIN { printf "%-6s %-5s %-9s %10.4f %10.4f %10.4f %10.4f %9.4f %9.4f\n", m, c, l, s, ss, h, sh, s - ss, h - sh }' >> "$table"
            # Only the platform's cell Liberty, which sign-off read, is held to the tolerance
            if [ $source = platform ] && ! awk -v a=$setup -v b=$signed_setup -v c=$hold -v d=$signed_hold -v t=$slack_tolerance \
                'BEGIN { exit !((a - b) <= t && (b - a) <= t && (c - d) <= t && (d - c) <= t) }'; then
                echo "views: FAIL $mode $corner slack differs from sign-off by more than $slack_tolerance ns"
                errors=$((errors + 1))
            fi
        done
    done
    cat "$table"
    [ $errors -eq 0 ] || fail "slack of the views against run $signoff_run"
    echo "views: PASS slack of the views within $slack_tolerance ns of run $signoff_run with the platform's cell Liberty"
}

# Liberty views against flat timing of the database
check_liberty() {
    local corner
    for corner in $corners; do
        [ -f "$views/beardfish_dec_$corner.lib" ] || fail "$views/beardfish_dec_$corner.lib is missing"
        start compare_flat_$corner env VIEWS_SIDE=flat VIEWS_CORNER=$corner VIEWS_WORK="$work" VIEWS_MODE_SDC="$views/beardfish_dec_func_$corner.sdc" \
            VIEWS_ODB="$views/beardfish_dec.odb" VIEWS_SPEF="$views/beardfish_dec_$corner.spef" VIEWS_LIBS="$(libraries $corner)" \
            $openroad_session scripts/views_compare.tcl
    done
    finish
    for corner in $corners; do
        compare_view $corner "$views/beardfish_dec_$corner.lib" compare_model_$corner
    done
    finish
    grep -h "RESULT" "$work"/compare_model_*.log
    echo "views: PASS Liberty views within $view_tolerance ns of flat timing"
}

compare_view() {
    local corner=$1 lib=$2 name=$3
    start $name env VIEWS_SIDE=model VIEWS_CORNER=$corner VIEWS_WORK="$work" VIEWS_MODE_SDC="$views/beardfish_dec_func_$corner.sdc" \
        VIEWS_NETLIST="$views/beardfish_dec.v" VIEWS_LIBS="$lib" VIEWS_TOLERANCE_NS=$view_tolerance $sta_session scripts/views_compare.tcl
}

check_lef() {
    local lef=${1:-$views/beardfish_dec.lef}
    VIEWS_ODB="$views/beardfish_dec.odb" VIEWS_LEF="$lef" $openroad_session scripts/check_views_lef.tcl
}

# Every bad input under tests/cases/views must fail its check
test_views() {
    local cases=tests/cases/views bad=$work/bad passed=0 errors=0
    mkdir -p "$bad"
    rm -f "$bad"/*

    echo "views: test slack with $cases/sdc_no_derate.sed"
    ln -sf "$(realpath "$views/beardfish_dec.v")" "$bad/beardfish_dec.v"
    ln -sf "$(realpath "$views/beardfish_dec_slow.spef")" "$bad/beardfish_dec_slow.spef"
    sed -f $cases/sdc_no_derate.sed "$views/beardfish_dec_func_slow.sdc" > "$bad/beardfish_dec_func_slow.sdc"
    VIEWS="$bad" VIEWS_MODE=func VIEWS_CORNER=slow VIEWS_LIB_LABEL=platform VIEWS_LIBS="$(libraries slow)" \
        $sta_session scripts/views_slack.tcl > "$work/test_slack.log" 2>&1
    line=$(grep "^views_slack: RESULT" "$work/test_slack.log")
    setup=$(echo "$line" | awk '{print $7}')
    signed_setup=$(jq -r '.figures["setup_slack_func_slow_1p08V_125C_ns"]' "$signoff_report")
    if [ -n "$setup" ] && awk -v a=$setup -v b=$signed_setup -v t=$slack_tolerance 'BEGIN { exit !((a - b) > t || (b - a) > t) }'; then
        echo "views: bad SDC failed as it should (setup $setup ns against $signed_setup ns)"
        passed=$((passed + 1))
    else
        echo "views: FAIL the bad SDC was not caught (setup '$setup' ns)"
        errors=$((errors + 1))
    fi

    echo "views: test the Liberty comparison with $cases/lib_setup.sed"
    [ -f "$work/compare_flat_slow.txt" ] || fail "run make check-views first: $work/compare_flat_slow.txt is missing"
    sed -f $cases/lib_setup.sed "$views/beardfish_dec_slow.lib" > "$bad/beardfish_dec_slow.lib"
    cmp -s "$bad/beardfish_dec_slow.lib" "$views/beardfish_dec_slow.lib" && fail "$cases/lib_setup.sed changed nothing"
    if VIEWS_SIDE=model VIEWS_CORNER=slow VIEWS_WORK="$work" VIEWS_MODE_SDC="$views/beardfish_dec_func_slow.sdc" \
        VIEWS_NETLIST="$views/beardfish_dec.v" VIEWS_LIBS="$bad/beardfish_dec_slow.lib" VIEWS_TOLERANCE_NS=$view_tolerance \
        $sta_session scripts/views_compare.tcl > "$work/test_liberty.log" 2>&1; then
        echo "views: FAIL the bad Liberty view was not caught"
        errors=$((errors + 1))
    else
        grep "RESULT" "$work/test_liberty.log"
        echo "views: bad Liberty view failed as it should"
        passed=$((passed + 1))
    fi

    echo "views: test the abstract check with $cases/bad_abstract.lef"
    if check_lef $cases/bad_abstract.lef > "$work/test_lef.log" 2>&1; then
        echo "views: FAIL the bad abstract was not caught"
        errors=$((errors + 1))
    else
        grep "FAIL" "$work/test_lef.log" | head -n 4
        echo "views: bad abstract failed as it should"
        passed=$((passed + 1))
    fi

    echo "views: $passed bad inputs caught, $errors missed"
    [ $errors -eq 0 ]
}

case $action in
    write) write_views ;;
    check)
        check_slack
        check_liberty
        echo "views: check the abstract"
        check_lef || fail "abstract check"
        echo "views: all view checks passed"
        ;;
    test) test_views ;;
    *) fail "unknown action $action" ;;
esac
