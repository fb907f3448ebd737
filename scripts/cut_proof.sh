#!/bin/sh
# ---------------------------------------------------------------
# cut_proof.sh  proof of the derivative's calibration stage cut
# ---------------------------------------------------------------
# cut_proof.sh BEFORE_RTL AFTER_RTL MODES WORK
set -e
before=$(realpath "$1")
after=$(realpath "$2")
modes=$3
work=$4
harness=$(realpath m4/cut_proof.v)
stages="awg_csa_tree.v awg_cal_sum.v awg_cal_round.v"
mkdir -p "$work"
cd "$work"

# Miter of the two forms
for file in $stages; do
    test -f "$before/$file" || { echo "cut proof FAIL: missing $before/$file"; exit 1; }
    test -f "$after/$file" || { echo "cut proof FAIL: missing $after/$file"; exit 1; }
done
if ! yosys -q -l miter.log -p "
    read_verilog $(for file in $stages; do printf '%s ' "$before/$file"; done) $harness
    chparam -set MODES $modes -set RESOLVED 0 cut_proof
    hierarchy -top cut_proof; proc; flatten; opt_clean; rename cut_proof gold; design -stash gold
    read_verilog $(for file in $stages; do printf '%s ' "$after/$file"; done) $harness
    chparam -set MODES $modes -set RESOLVED 6 cut_proof
    hierarchy -top cut_proof; proc; flatten; opt_clean; rename cut_proof gate; design -stash gate
    design -copy-from gold -as gold gold
    design -copy-from gate -as gate gate
    miter -equiv -flatten gold gate miter
    hierarchy -top miter
    techmap; opt -fast; aigmap
    write_aiger -zinit miter.aig
"; then
    echo "cut proof FAIL: the miter was not built (log $work/miter.log)"
    exit 1
fi

# UNSATISFIABLE is the only pass; a counterexample or no answer fails.
yosys-abc -c "read_aiger miter.aig; print_stats; strash; iprove -v" > prove.log 2>&1 || true
if grep -q "^UNSATISFIABLE" prove.log; then
    echo "cut proof PASS: MODES = $modes, stages 2 and 3 after the cut equal them before it for every stage 1 value ($(grep -o 'and = *[0-9]*' prove.log | head -1 | tr -s ' ') in the miter)"
    exit 0
fi
if grep -q "^SATISFIABLE" prove.log; then
    echo "cut proof FAIL: MODES = $modes, a stage 1 value gives another code after the cut (log $work/prove.log)"
else
    echo "cut proof FAIL: MODES = $modes, no answer (log $work/prove.log)"
fi
exit 1
