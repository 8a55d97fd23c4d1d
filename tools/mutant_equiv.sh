#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# mutant_equiv.sh : eqcheck of a mutant against the design, from reset
# ---------------------------------------------------------------------------
# A mutant that no test can kill may still differ in a state that the design
# never reaches. This compares one module of the design (the reference, from
# the RTL) with the same module of the mutant (synthesized, registers kept)
# from a reset, with registers free, so that only reachable states count.
# Settings from the Makefile, by environment:
#   MUTANT_TOP, MUTANT_DESIGN_LIST, MUTANT_LIST (file lists, one path a line,
#   // comments), MUTANT_LIBS, MUTANT_CLOCKS, MUTANT_RESETS (name=value ...),
#   MUTANT_CONSTANTS (name=value ...), MUTANT_WORK, MUTANT_THREADS,
#   MUTANT_BUDGET_S
# The exit code is the checker's: 0 equivalent, 1 not equivalent, 2 no
# answer, 3 and above refused or failed; every step before it that fails
# exits 5.
set -uo pipefail

work=$(realpath -m "$MUTANT_WORK")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $MUTANT_LIBS; do
    libs+=("$(realpath -s "$lib")")
done

sources() {
    sed -e 's@//.*$@@' -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' "$1" | grep -v '^$'
}

# Reference of the design
ref_options=(--top "$MUTANT_TOP" --threads "$MUTANT_THREADS")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
gatesyn ref "${ref_options[@]}" -o "$work/in/reference.v" $(sources "$MUTANT_DESIGN_LIST") \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 5; }

# Netlist of the mutant, every register kept with its polarity
synth_options=(--top "$MUTANT_TOP" --threads "$MUTANT_THREADS" --same-polarity --registers keep)
for lib in "${libs[@]}"; do
    synth_options+=(--lib "$lib")
done
gatesyn "${synth_options[@]}" -o "$work/in/mutant.v" $(sources "$MUTANT_LIST") \
    > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 5; }

# Job
quote_list() {
    local words=() word
    for word in "$@"; do
        words+=("'$word'")
    done
    local IFS=,
    echo "${words[*]}"
}
map() {
    local pairs=() pair
    for pair in "$@"; do
        pairs+=("${pair%%=*}: ${pair#*=}")
    done
    local IFS=,
    echo "${pairs[*]}"
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: '$MUTANT_TOP'
verilog_design2_top: '$MUTANT_TOP'
liberty_files: [$(quote_list "${libs[@]}")]
clock: [$(quote_list $MUTANT_CLOCKS)]
reset: {$(map $MUTANT_RESETS)}
reset_cycles: 2
constants: {$(map $MUTANT_CONSTANTS)}
golden_x: free
coarse_cells: true
mode: reset
threads: $MUTANT_THREADS
budget_wall_s: $MUTANT_BUDGET_S
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml > check.log 2>&1
status=$?
grep -h 'Verdict' check.log | tail -1 | sed 's/^.*\] //'
exit $status
