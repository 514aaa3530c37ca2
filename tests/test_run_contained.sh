#!/bin/bash
# Start guard of scripts/run_contained.py, the wrapper of make signoff, in a scratch checkout.
# Usage: tests/test_run_contained.sh [WORK] ; RUN_CONTAINED names another copy of the wrapper, to show
# that the test fails on a faulty one.
#
# Cases: a clean checkout starts; processes whose only tie is their working directory (a pipeline of
# sleep and cat started by a shell in the checkout, with no terminal) are left alone and the command
# runs; a process with a file of the build folder open, one that names the checkout in its command line,
# one that carries a run's BEARDFISH_RUN, and a shell in the checkout whose child holds a build file open
# each make the wrapper refuse with status 3 and name the process; the command's own status comes back.

set -u
wrapper=$(realpath "${RUN_CONTAINED:-scripts/run_contained.py}")
work=$(realpath -m "${1:-build/test-run-contained}")
passed=0
failed=0
pgroups=()

pass() { echo "test-run-contained: PASS $1"; passed=$((passed + 1)); }
fail() { echo "test-run-contained: FAIL $1"; failed=$((failed + 1)); }

test -f "$wrapper" || { echo "test-run-contained: FAIL no wrapper at $wrapper"; exit 1; }
rm -rf "$work"
mkdir -p "$work/checkout" "$work/build" "$work/outside"
ln -s "$work/build" "$work/checkout/build"
co=$work/checkout

# Start a background process in a session and process group of its own, with no terminal on stdin
start() {
    setsid "$@" < /dev/null > /dev/null 2>&1 &
    pgroups+=($!)
    sleep 0.5
}

stop_all() {
    for group in "${pgroups[@]}"; do
        kill -TERM -- "-$group" 2> /dev/null
    done
    sleep 0.3
    for group in "${pgroups[@]}"; do
        kill -KILL -- "-$group" 2> /dev/null
    done
    pgroups=()
    wait 2> /dev/null
}
trap stop_all EXIT

# Run the wrapper in the checkout, as make signoff does; sets status and log
run_wrapper() {
    log=$work/$1.log
    shift
    (cd "$co" && /usr/bin/python3 "$wrapper" --checkout "$co" --label guard -- "$@") > "$log" 2>&1 < /dev/null
    status=$?
}

# 1. Clean checkout
run_wrapper clean touch "$co/ran_clean"
if [ $status -eq 0 ] && [ -f "$co/ran_clean" ] && grep -q "no other process works in" "$log"; then
    pass "clean checkout: the command ran, status 0"
else
    fail "clean checkout: status $status (see $log)"
fi

# 2. A shell, sleep and cat working in the checkout with no terminal, tied by the working directory alone
start env "SCRATCH_DIR=$co" bash -c 'cd "$SCRATCH_DIR" && exec sh -c "sleep 7771 | cat"'
run_wrapper cwd_only touch "$co/ran_cwd_only"
if [ $status -eq 0 ] && [ -f "$co/ran_cwd_only" ] \
    && grep -q "only tie is their working directory are left alone" "$log" \
    && grep -q " cat$" "$log" && grep -q "sleep 7771" "$log" \
    && ! grep -q "FAIL" "$log"; then
    pass "shell, sleep and cat with the working directory in the checkout: left alone, the command ran"
else
    fail "shell, sleep and cat with the working directory in the checkout: status $status (see $log)"
fi
stop_all

# Expect a refusal with status 3 that names the process and its tie
expect_refusal() {
    name=$1
    pattern=$2
    shift 2
    run_wrapper "$name" touch "$co/ran_$name"
    if [ $status -eq 3 ] && [ ! -e "$co/ran_$name" ] && grep -q "guard: FAIL" "$log" && grep -q -- "$pattern" "$log"; then
        pass "$name: refused with status 3"
    else
        fail "$name: status $status, or the process or its tie not named (see $log)"
    fi
    stop_all
}

# 3. A file of the build folder held open, from outside the checkout
start bash -c "cd '$work/outside' && exec sleep 7772 > '$co/build/held.log'"
expect_refusal open_file "(open file) sleep 7772"

# 4. The checkout named in the command line
start bash -c "cd '$work/outside' && sleep 7773; : '$co/flow'"
expect_refusal command_line "(command line) bash -c cd .* && sleep 7773"

# 5. A process of an earlier run, found by its marker alone
start env "BEARDFISH_RUN=$co:12345" bash -c "cd '$work/outside' && exec sleep 7774"
expect_refusal run_marker "(run marker) sleep 7774"

# 6. A shell in the checkout whose child holds a build file open: both listed
start env "SCRATCH_DIR=$co" bash -c 'cd "$SCRATCH_DIR" && { sleep 7775 > build/child.log & wait; }'
expect_refusal parent "parent of a listed process"
if grep -q "open file) sleep 7775" "$work/parent.log"; then
    pass "parent: the child is listed with its open file"
else
    fail "parent: the child holding the build file is not listed (see $work/parent.log)"
fi

# 7. The command's status comes back
run_wrapper status bash -c "exit 5"
if [ $status -eq 5 ]; then
    pass "the command's exit status 5 came back"
else
    fail "the command's exit status came back as $status, not 5 (see $log)"
fi

echo "test-run-contained: $passed passed, $failed failed"
test $failed -eq 0
