#!/usr/bin/env bash
# --------------------------------------------------------------------
# run.sh
# Port equivalence of a lost-reset mutant
# --------------------------------------------------------------------

set -u

case_file=${1:-scripts/mutant_equiv/busy_reset.toml}
here=$(dirname "$0")
name=$(basename "$case_file" .toml)

fail() {
    echo "MUTANT EQUIV FAIL: $name: $1"
    exit 1
}

case_value() {
    python3 -c 'import sys, tomllib; case = tomllib.load(open(sys.argv[1], "rb")); print(eval(sys.argv[2]))' "$case_file" "$1" \
        || fail "cannot read $case_file"
}

# Induction length and search depth, in core cycles. The depth covers
# the 13-stage insertion pipeline with margin.
export EQUIV_INDUCTION=${EQUIV_INDUCTION:-2}
export EQUIV_DEPTH=${EQUIV_DEPTH:-16}

# mutant copy of the current RTL
export EQUIV_WORK=build/h_equiv/$name
rm -rf "$EQUIV_WORK"
mkdir -p "$EQUIV_WORK"
export EQUIV_TOP=$(case_value 'case["module"]')
export EQUIV_SHOW=$(case_value '" ".join([case["register"]] + case.get("show", []))')
export EQUIV_MUTANT=$EQUIV_WORK/${EQUIV_TOP}_mutant.sv
export EQUIV_SOURCES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
python3 "$here/mutate.py" "$case_file" "rtl/$EQUIV_TOP.sv" "$EQUIV_MUTANT" || exit 1

start=$(date +%s)

# proof
yosys -c "$here/prove.tcl" > "$EQUIV_WORK/prove.log" 2>&1
prove_status=$?
grep -E "^(ERROR|  Unproven|Base case for induction length [0-9]+ proven)" "$EQUIV_WORK/prove.log"
if [ $prove_status -eq 0 ] && grep -q "Equivalence successfully proven" "$EQUIV_WORK/prove.log"; then
    echo "MUTANT EQUIV PASS: $name: proved equivalent at the ports of $EQUIV_TOP ($(( $(date +%s) - start )) s)"
    exit 0
fi

# Without a proof, the shortest difference at the ports is searched for.
yosys -c "$here/search.tcl" > "$EQUIV_WORK/search.log" 2>&1
search_status=$?
grep -E "^ERROR" "$EQUIV_WORK/search.log"
if grep -q "model found for base case: FAIL" "$EQUIV_WORK/search.log"; then
    cycle=$(( $(grep -c "^Base case for induction length [0-9]* proven" "$EQUIV_WORK/search.log") + 1 ))
    python3 "$here/trace.py" "$EQUIV_WORK/search.log" --show $EQUIV_SHOW | tee "$EQUIV_WORK/trace.txt"
    fail "not equivalent, the ports differ in cycle $cycle ($(( $(date +%s) - start )) s, trace in $EQUIV_WORK/trace.txt)"
fi
[ $search_status -eq 0 ] || fail "the search did not complete, see $EQUIV_WORK/search.log"
fail "undecided, no proof and no port difference within $EQUIV_DEPTH cycles ($(( $(date +%s) - start )) s)"
