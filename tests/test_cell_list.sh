#!/bin/sh
# Cell list script test

out=${1:-build/flow/test-cell-list}
passed=0
failed=0

pass() { echo "test-cell-list: PASS $1"; passed=$((passed + 1)); }
fail() { echo "test-cell-list: FAIL $1"; failed=$((failed + 1)); }

# Run on the installed library views
echo "test-cell-list: installed Liberty and CDL"
if tclsh scripts/cell_list.tcl -out "$out/good" > "$out.good.log" 2>&1 \
    && grep -q '^sg13g2_a221oi_1 .*3 devices in series' "$out/good/excluded_cells.txt" \
    && ! grep -q '^sg13g2_a22oi_1' "$out/good/excluded_cells.txt" \
    && grep -qx sg13g2_slgcp_1 "$out/good/allowed_cells.txt" \
    && grep -qx sg13g2_inv_1 "$out/good/clock_banned.txt"; then
    pass "installed views give the expected lists"
else
    fail "installed views (see $out.good.log)"
fi

# Expect each bad input to stop the script with its own message
check_bad() {
    name=$1
    expected=$2
    shift 2
    echo "test-cell-list: bad input $name"
    if tclsh scripts/cell_list.tcl "$@" -out "$out/$name" > "$out.$name.log" 2>&1; then
        fail "$name was accepted"
    elif grep -q "$expected" "$out.$name.log"; then
        pass "$name stopped with '$expected'"
    else
        fail "$name stopped without '$expected' (see $out.$name.log)"
    fi
}
check_bad missing_cell "CDL lacks" -cdl tests/cases/cell_list/missing_cell.cdl
check_bad unparsable_line "cannot parse 'this line" -cdl tests/cases/cell_list/unparsable_line.cdl
check_bad unparsable_liberty "expected ':' or '('" -liberty tests/cases/cell_list/unparsable.lib

echo "test-cell-list: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
