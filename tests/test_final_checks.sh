#!/bin/sh
# Final database check test

out=${1:-build/finalcheck/test}
results=build/flow/results/ihp-sg13g2/beardfish_dec/base
if [ -n "$FINAL_CHECK_BASE" ]; then
    base=$FINAL_CHECK_BASE
elif [ -f "$results/6_final.odb" ]; then
    base=$results/6_final.odb
else
    base=$results/4_cts.odb
fi
cases=tests/cases/final_checks
passed=0
failed=0

pass() { echo "test-final-checks: PASS $1"; passed=$((passed + 1)); }
fail() { echo "test-final-checks: FAIL $1"; failed=$((failed + 1)); }

check() {
    env PROJECT_DIR="$PWD" "$@" openroad -exit -no_init -threads 4 scripts/check_final.tcl
}

# Copy the base database
# The corner SPEFs are copied too where the final report wrote them, so that the clocks section reads
# them instead of writing scaled copies outside the test folder.
echo "test-final-checks: base $base"
mkdir -p "$out"
for suffix in .odb .sdc .spef _slow.spef _fast.spef; do
    rm -f "$out/base$suffix"
    if [ -f "${base%.odb}$suffix" ]; then
        cp "${base%.odb}$suffix" "$out/base$suffix"
    fi
done
if [ ! -f "$out/base.odb" ] || [ ! -f "$out/base.sdc" ]; then
    echo "test-final-checks: FAIL no database and constraints at ${base%.odb}"
    exit 1
fi
spef=""
[ -f "$out/base.spef" ] && spef="FINAL_SPEF=$out/base.spef"

# Keep the base database's list of used spares
# Every check reads FINAL_SPARES_USED, and the lists made below start from it.
mkdir -p "$out/lists"
if [ -n "$FINAL_SPARES_USED" ] && [ -r "$FINAL_SPARES_USED" ]; then
    echo "test-final-checks: used spares from $FINAL_SPARES_USED"
    sed -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' -e '/^#/d' -e '/^$/d' "$FINAL_SPARES_USED" > "$out/lists/base_spares.txt"
else
    fail "FINAL_SPARES_USED names no readable list of used spares for the base database"
    : > "$out/lists/base_spares.txt"
fi

# Run every check on the unchanged database
echo "test-final-checks: good database"
check FINAL_ODB="$out/base.odb" FINAL_SDC="$out/base.sdc" $spef > "$out/good.log" 2>&1
if grep -q "cannot complete\|cannot read\|cannot trace" "$out/good.log" || ! grep -q "items checked" "$out/good.log"; then
    fail "good database did not complete (see $out/good.log)"
else
    pass "good database completed: $(grep 'items checked' "$out/good.log" | sed 's/^check_final: //')"
fi
grep "^check_final: FAIL" "$out/good.log" | sed 's/^check_final: FAIL /test-final-checks: the good database fails /'

# Expect the item to pass on the good database and to fail on the bad input
passes_on_good() {
    grep -qF "check_final: PASS $2 (" "$out/good.log" && return 0
    fail "$1 proves nothing, because '$2' does not pass on the good database"
    return 1
}

judge() {
    name=$1
    item=$2
    status=$3
    if [ "$status" -eq 0 ]; then
        fail "$name was accepted (see $out/$name.log)"
    elif grep -qF "check_final: FAIL $item (" "$out/$name.log"; then
        pass "$name fails '$item'"
    else
        fail "$name did not fail '$item' (see $out/$name.log)"
    fi
}

bad_database() {
    name=$1
    section=$2
    item=$3
    echo "test-final-checks: bad database $name"
    passes_on_good "$name" "$item" || return
    if ! BAD_CASE=$name BAD_IN="$out/base.odb" BAD_OUT="$out/$name.odb" \
            openroad -exit -no_init -threads 4 "$cases/bad_database.tcl" > "$out/$name.make.log" 2>&1 \
            || [ ! -f "$out/$name.odb" ]; then
        fail "$name could not be made (see $out/$name.make.log)"
        return
    fi
    check FINAL_ODB="$out/$name.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=$section $spef > "$out/$name.log" 2>&1
    judge "$name" "$item" $?
    rm -f "$out/$name.odb"
}

bad_database excluded_cell cells "excluded cells"
bad_database clock_drive1 cells "drive-1 cells on clock nets"
bad_database hold_share hold "hold-buffer share"
bad_database utilization outline "utilization"
bad_database core_size outline "core width"
bad_database core_origin outline "core origin"
bad_database core_turned outline "aspect"
bad_database gate_bypass gating "ungated flops with a reason"
bad_database sram_lead clocks "SRAM clock lead clk_core"
bad_database link_skew clocks "skew clk_link slow"
bad_database spare_removed spares "spare clusters"
bad_database spare_input_live spares "spare inputs on ties"
bad_database spare_output_live spares "spare outputs open"
bad_database spare_strayed spares "spare cluster spread"
bad_database spare_reach spares "spare reach"
bad_database spare_unfixed spares "spare placement"
bad_database spare_drive1 spares "spare masters"

# Bad clock-gating lists
bad_list() {
    name=$1
    item=$2
    echo "test-final-checks: bad list $name"
    passes_on_good "$name" "$item" || return
    check FINAL_ODB="$out/base.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=gating GATING_LIST="$out/lists/$name.txt" \
        > "$out/$name.log" 2>&1
    judge "$name" "$item" $?
}

if tclsh "$cases/bad_gating_lists.tcl" scripts/clock_gating.txt "$out/lists" > "$out/lists.log" 2>&1; then
    bad_list missing_reason "ungated flops with a reason"
    bad_list stale_pattern "gating list current"
else
    fail "bad lists could not be made (see $out/lists.log)"
fi

# Expect a missing input to fail, never to pass
echo "test-final-checks: missing inputs"
check FINAL_ODB="$out/base.odb" FINAL_SDC="$out/missing.sdc" > "$out/missing_sdc.log" 2>&1
if [ $? -ne 0 ] && grep -q "FAIL cannot read the design" "$out/missing_sdc.log"; then
    pass "missing_sdc fails 'cannot read the design'"
else
    fail "missing_sdc (see $out/missing_sdc.log)"
fi
mkdir -p "$out/empty_cells"
: > "$out/empty_cells/excluded_cells.txt"
: > "$out/empty_cells/clock_banned.txt"
check FINAL_ODB="$out/base.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=cells CELL_LIST_DIR="$out/empty_cells" \
    > "$out/empty_cell_list.log" 2>&1
if [ $? -ne 0 ] && grep -q "FAIL excluded cells (cannot complete" "$out/empty_cell_list.log"; then
    pass "empty_cell_list fails 'excluded cells'"
else
    fail "empty_cell_list (see $out/empty_cell_list.log)"
fi

# Expect a database without spares to fail, never to pass
echo "test-final-checks: no spares"
if BAD_CASE=no_spares BAD_IN="$out/base.odb" BAD_OUT="$out/no_spares.odb" \
        openroad -exit -no_init -threads 4 "$cases/bad_database.tcl" > "$out/no_spares.make.log" 2>&1 \
        && [ -f "$out/no_spares.odb" ]; then
    check FINAL_ODB="$out/no_spares.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=spares > "$out/no_spares.log" 2>&1
    if [ $? -ne 0 ] && grep -q "FAIL spares (cannot complete" "$out/no_spares.log"; then
        pass "no_spares fails 'spares'"
    else
        fail "no_spares (see $out/no_spares.log)"
    fi
    rm -f "$out/no_spares.odb"
else
    fail "no_spares could not be made (see $out/no_spares.make.log)"
fi

# Expect the named items to pass
passes() {
    name=$1
    shift
    for item in "$@"; do
        if grep -qF "check_final: PASS $item (" "$out/$name.log"; then
            pass "$name passes '$item'"
        else
            fail "$name did not pass '$item' (see $out/$name.log)"
        fi
    done
}

# Expect a bad list of used spares to fail on the good database
bad_spare_list() {
    name=$1
    item=$2
    list=$3
    echo "test-final-checks: bad spare list $name"
    passes_on_good "$name" "$item" || return
    check FINAL_ODB="$out/base.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=spares FINAL_SPARES_USED="$list" \
        > "$out/$name.log" 2>&1
    judge "$name" "$item" $?
}

# List a tie cell, a design register and a spare that no net uses
{ cat "$out/lists/base_spares.txt"; echo spare_c0r3b_tielo_0; } > "$out/lists/tie_listed.txt"
bad_spare_list tie_listed "spare list" "$out/lists/tie_listed.txt"
{ cat "$out/lists/base_spares.txt"; echo 'u_cic.stat_shot_done$_DFF_PN0_'; } > "$out/lists/design_cell_listed.txt"
bad_spare_list design_cell_listed "spare list" "$out/lists/design_cell_listed.txt"
{ cat "$out/lists/base_spares.txt"; echo spare_c0r3b_nand2_3; } > "$out/lists/idle_listed.txt"
bad_spare_list idle_listed "listed spares used" "$out/lists/idle_listed.txt"

# List the clock gate of every cluster that the spare names allow, so that no cluster stays available
{
    cat "$out/lists/base_spares.txt"
    for column in 0 1 2 3 4 5 6 7 8; do
        for row in 0 1 2 3 4 5; do
            for part in a b c d; do echo "spare_c${column}r${row}${part}_icg_0"; done
        done
    done
} > "$out/lists/every_icg_listed.txt"
bad_spare_list every_icg_listed "spare reach" "$out/lists/every_icg_listed.txt"

# Expect a missing or unset list to fail, never to pass
rm -f "$out/lists/missing.txt"
bad_spare_list missing_spare_list "spare list" "$out/lists/missing.txt"
echo "test-final-checks: bad spare list unset_spare_list"
env -u FINAL_SPARES_USED PROJECT_DIR="$PWD" FINAL_ODB="$out/base.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=spares \
    openroad -exit -no_init -threads 4 scripts/check_final.tcl > "$out/unset_spare_list.log" 2>&1
judge unset_spare_list "spare list" $?

# Apply the rehearsal ECO's patch to a copy
patched_database() {
    name=$1
    leave_tied=$2
    echo "test-final-checks: patched database $name"
    rm -f "$out/$name.odb"
    if ! PATCH_IN="$out/base.odb" PATCH_OUT="$out/$name.odb" PATCH_FILE=eco/rehearsal/patch.tcl \
            PATCH_SPARES="$out/lists/${name}_patch.txt" PATCH_LEAVE_TIED="$leave_tied" \
            openroad -exit -no_init -threads 4 "$cases/patched_database.tcl" > "$out/$name.make.log" 2>&1 \
            || [ ! -f "$out/$name.odb" ]; then
        fail "$name could not be made (see $out/$name.make.log)"
        return 1
    fi
    cat "$out/lists/base_spares.txt" "$out/lists/${name}_patch.txt" > "$out/lists/${name}_all.txt"
    echo "test-final-checks: $name uses $(tr '\n' ' ' < "$out/lists/${name}_patch.txt")"
}

# Expect the patched copy to pass with its whole list and to fail with one used spare left off
# The base SPEF misses the patch's wires, which the clock arrivals do not need.
if patched_database patched ""; then
    check FINAL_ODB="$out/patched.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=spares \
        FINAL_SPARES_USED="$out/lists/patched_all.txt" > "$out/patched_listed.log" 2>&1
    if [ $? -ne 0 ]; then
        fail "patched_listed was refused (see $out/patched_listed.log)"
    fi
    passes patched_listed "spare list" "listed spares used" "spare inputs on ties" "spare outputs open" \
        "spare clusters" "spare reach"

    sed '$d' "$out/lists/patched_all.txt" > "$out/lists/patched_short.txt"
    echo "test-final-checks: patched database with $(tail -n 1 "$out/lists/patched_all.txt") left off its list"
    check FINAL_ODB="$out/patched.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS=spares \
        FINAL_SPARES_USED="$out/lists/patched_short.txt" > "$out/patched_short.log" 2>&1
    status=$?
    judge patched_short "spare inputs on ties" $status
    judge patched_short "spare outputs open" $status

    echo "test-final-checks: patched database, clocks of the listed spare flop"
    check FINAL_ODB="$out/patched.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS="gating clocks" $spef \
        FINAL_SPARES_USED="$out/lists/patched_all.txt" > "$out/patched_clocks.log" 2>&1
    passes patched_clocks "flops on a clock" "clock arrivals slow" "clock arrivals fast"
    rm -f "$out/patched.odb"
fi

# Expect a listed spare flop without a clock to fail
if patched_database patched_unclocked spare_c0r3b_dff_0/CLK; then
    check FINAL_ODB="$out/patched_unclocked.odb" FINAL_SDC="$out/base.sdc" FINAL_SECTIONS="gating clocks" $spef \
        FINAL_SPARES_USED="$out/lists/patched_unclocked_all.txt" > "$out/patched_unclocked.log" 2>&1
    status=$?
    judge patched_unclocked "flops on a clock" $status
    judge patched_unclocked "clock arrivals slow" $status
    rm -f "$out/patched_unclocked.odb"
fi

echo "test-final-checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
