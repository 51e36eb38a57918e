#!/usr/bin/env bash
# Equivalence proofs of the mutant survivors, in gatesyn and eqcheck
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$repo/build/prove_mutants
budget=600
chosen=()

# Names after the options run those proofs alone.
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        -*) echo "usage: $0 [--out DIR] [--budget SECONDS] [PROOF...]" >&2; exit 2 ;;
        *) chosen+=("$1"); shift ;;
    esac
done

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
for tool in gatesyn eqcheck patch; do
    command -v $tool >/dev/null || { echo "prove_mutants: $tool not found" >&2; exit 1; }
done

trap 'echo "prove_mutants: stopped at line $LINENO" >&2' ERR

# eqcheck refuses a path through a link, so everything runs below the real folder
mkdir -p "$out"
out=$(realpath "$out")
fixtures=$repo/tests/mutants
template=$repo/tools/prove_mutants.yaml

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
job_libs=$(printf '%s, ' "${libs[@]}")
job_libs=${job_libs%, }

# source trees: the RTL, each mutant, and the CORDIC and fitter with the row of idle cycles
# cleared from one stage on
rm -rf "$out/trees"
make_tree() {
    mkdir -p "$out/trees/$1"
    cp -r "$repo/rtl" "$out/trees/$1/rtl"
    if [ -n "${2:-}" ]; then
        patch -s -p1 -d "$out/trees/$1" < "$fixtures/$2"
    fi
}
make_tree rtl
make_tree m1 mutant_1.patch
make_tree m9 mutant_9.patch
make_tree m11 mutant_11.patch
make_tree m30 mutant_30.patch
make_tree m29 mutant_29.patch
make_tree m29_differs mutant_29_differs.patch
# set_stage FILE FROM TO: the first stage that clears idle rows, in a patched copy
set_stage() {
    sed -i "s/\(MASK_FROM *= \)$2\b/\1$3/" "$1"
    grep -q "MASK_FROM *= $3\b" "$1" || { echo "prove_mutants: no stage $3 in $1" >&2; exit 1; }
}
for stage in $(seq 0 17); do
    make_tree cordic_from_$stage cordic_mask_stage.patch
    set_stage "$out/trees/cordic_from_$stage/rtl/cordic_vec.sv" 18 $stage
done
for stage in 1 2 3 4; do
    make_tree fit_from_$stage fit_mask_stage.patch
    set_stage "$out/trees/fit_from_$stage/rtl/profile_fit.sv" 5 $stage
done

# units, in the order their modules are read
declare -A units=(
    [cordic_range]="clock_gate cordic_stage cordic_vec cordic_range_view"
    [cordic]="clock_gate cordic_stage cordic_vec"
    [cordic_tag]="clock_gate cordic_stage cordic_vec cordic_tag_view"
    [csi_rx]="clock_gate csi_ecc csi_crc16 pixel_fifo csi_rx"
    [pass]="clock_gate phase_pass pass_tag_view"
    [unwrap]="clock_gate sram_1024x64 phase_unwrap unwrap_fit_view"
    [fit]="clock_gate sram_256x32 fit_row_solver mean_divider profile_fit fit_input_view"
    [fitter]="clock_gate rtl/sram_256x32 fit_row_solver mean_divider profile_fit"
)

# The SRAM wrappers and the views come from the fixtures, the rest from the tree. A name under
# rtl/ is read from the tree even where a fixture has it.
sources() {
    local tree=$1 module
    for module in ${units[$2]}; do
        if [[ $module == rtl/* ]]; then
            echo "$out/trees/$tree/$module.sv"
        elif [ -f "$fixtures/$module.sv" ]; then
            echo "$fixtures/$module.sv"
        else
            echo "$out/trees/$tree/rtl/$module.sv"
        fi
    done
}

# write_job FOLDER TOP UNIT GOLDEN CANDIDATE COARSE HINTS [MODE]
# A strict job pairs the registers and compares them from any state, so it takes no reset.
write_job() {
    local constants="test_mode: 0" mode=${8:-reset} no_reset=
    [ "$mode" = reset ] || no_reset='/^reset/d'
    sed -e "s|@TOP@|$2|" -e "s|@LIBS@|$job_libs|" -e "s|@CONSTANTS@|$constants|" -e "s|@BUDGET@|$budget|" \
        -e "s|@GOLDEN@|$4|" -e "s|@CANDIDATE@|$5|" -e "s|@COARSE@|$6|" -e "s|@HINTS@|$7|" \
        -e "s|@MODE@|$mode|" ${no_reset:+-e "$no_reset"} "$template" > "$1/job.yaml"
}

summary=$out/summary.txt
printf '%-34s %-8s %-5s %-8s %s\n' check expected exit seconds verdict > "$summary"
failures=0

# run_check NAME EXPECTED FOLDER: eqcheck in FOLDER, one line of the summary
run_check() {
    local start=$EPOCHREALTIME exit_code verdict
    set +e
    (cd "$3" && eqcheck --config job.yaml) > "$3/eqcheck.log" 2>&1
    exit_code=$?
    set -e
    verdict=$(grep -o 'Verdict: [A-Z-]*' "$3/eqcheck.log" | tail -n 1 | cut -d' ' -f2 || true)
    if [ -z "$verdict" ]; then
        echo "prove_mutants: no verdict in $3/eqcheck.log" >&2
        exit_code=5
    fi
    printf '%-34s %-8s %-5s %-8s %s\n' "$1" "$2" "$exit_code" \
        "$(python3 -c "print(f'{$EPOCHREALTIME - $start:.1f}')")" "${verdict:-none}" | tee -a "$summary"
    [ "$exit_code" -eq "$2" ] || failures=$((failures + 1))
}

# link NAME TOP UNIT TREE PARAMS FOLDER SIDE: the netlist of one side of a proof in FOLDER against
# the reference of its RTL
link() {
    local work=$out/$1
    rm -rf "$work"
    mkdir -p "$work/in"
    gatesyn ref --top "$2" $5 "${lib_flags[@]}" -o "$work/in/reference.v" $(sources "$4" "$3") \
        > "$work/reference.log" 2>&1
    cp "$6/in/$7.v" "$work/in/netlist.v"
    cp -r "$6/in/$7_stages" "$work/in/stages"
    write_job "$work" "$2" "$3" "['in/reference.v', 'in/reference.v.boxes']" \
        "['in/netlist.v', 'in/reference.v.boxes']" true "'in/stages'"
    run_check "$1" 0 "$work"
}

# prove NAME EXPECTED TOP UNIT GOLDEN_TREE GOLDEN_PARAMS CANDIDATE_TREE CANDIDATE_PARAMS [MODE]
# Both trees are synthesized alike and the two netlists compared. Where they must be equal, each
# netlist is also proved equal to its own RTL, so that the chain runs from RTL to RTL.
prove() {
    local name=$1 expected=$2 top=$3 unit=$4 golden=$5 golden_params=$6 candidate=$7 candidate_params=$8
    local mode=${9:-reset}
    local work=$out/$name
    if [ ${#chosen[@]} -gt 0 ] && [[ " ${chosen[*]} " != *" $name "* ]]; then
        return 0
    fi
    rm -rf "$work"
    mkdir -p "$work/in"

    gatesyn --top "$top" $golden_params "${lib_flags[@]}" --threads 4 --same-polarity \
        --choices "$work/choices.txt" --stages "$work/in/golden_stages" -o "$work/in/golden.v" \
        $(sources "$golden" "$unit") > "$work/golden_synthesis.log" 2>&1
    gatesyn --top "$top" $candidate_params "${lib_flags[@]}" --threads 4 --same-polarity \
        --like "$work/choices.txt" --stages "$work/in/candidate_stages" -o "$work/in/candidate.v" \
        $(sources "$candidate" "$unit") > "$work/candidate_synthesis.log" 2>&1

    write_job "$work" "$top" "$unit" "'in/golden.v'" "'in/candidate.v'" false "" "$mode"
    run_check "$name" "$expected" "$work"

    if [ "$expected" -eq 0 ]; then
        link "$name.golden" "$top" "$unit" "$golden" "$golden_params" "$work" golden
        link "$name.candidate" "$top" "$unit" "$candidate" "$candidate_params" "$work" candidate
    fi
}

# mutant 1: the CORDIC with the accumulator's sums, and with any 16-bit sums, where it must differ
prove mutant_1 0 cordic_range_view cordic_range rtl "" m1 ""
prove mutant_1_full_range 1 cordic_vec cordic rtl "-G CORDIC_ITERATIONS=18" m1 "-G CORDIC_ITERATIONS=18"

# mutant 30: the packet unit alone
prove mutant_30 0 csi_rx csi_rx rtl "" m30 ""

# mutant 29: the fitter with its own SRAM wrapper, from the reset, and register by register, where
# the gap divider may finish during the pass. A variant that raises result_done in FIT_DIVIDE
# without waiting for the divider must differ from the reset too.
prove mutant_29 0 profile_fit fitter rtl "" m29 ""
prove mutant_29_any_state 1 profile_fit fitter rtl "" m29 "" strict
prove mutant_29_differs 1 profile_fit fitter rtl "" m29_differs ""

# mutant 11: the pass, whose unset row reaches only the tags of idle cycles, and each later unit,
# which ignores the row of such tags
prove mutant_11_pass 0 pass_tag_view pass rtl "" m11 ""
prove mutant_11_pass_all_rows 1 pass_tag_view pass rtl "-G MASK_OUTPUT=0" m11 "-G MASK_OUTPUT=0"

# The CORDIC goes one stage at a time, from the RTL to a copy that clears the row of idle tags at
# every stage, and then that copy with and without idle rows at its input.
previous=rtl
for stage in $(seq 17 -1 0); do
    prove cordic_rows_from_$stage 0 cordic_tag_view cordic_tag $previous "" cordic_from_$stage ""
    previous=cordic_from_$stage
done
prove cordic_rows_at_input 0 cordic_tag_view cordic_tag cordic_from_0 "-G MASK_INPUT=1" cordic_from_0 ""

prove unwrap_rows_at_input 0 unwrap_fit_view unwrap rtl "-G MASK_INPUT=1" rtl ""

# mutant 9: the unwrap, whose unset flag reaches only an idle fitter stream
prove mutant_9_unwrap 0 unwrap_fit_view unwrap rtl "" m9 ""
prove mutant_9_unwrap_all_stream 1 unwrap_fit_view unwrap rtl "-G MASK_OUTPUT=0" m9 "-G MASK_OUTPUT=0"

# mutants 9 and 11: the fitter ignores the row and flags of idle cycles, in the same steps
previous=rtl
for stage in 4 3 2 1; do
    prove fit_rows_from_$stage 0 fit_input_view fit $previous "" fit_from_$stage ""
    previous=fit_from_$stage
done
prove fit_rows_at_input 0 fit_input_view fit fit_from_1 "-G MASK_INPUT=1" fit_from_1 ""

echo "prove_mutants: $failures of $(($(wc -l < "$summary") - 1)) checks ended otherwise than expected" | tee -a "$summary"
if [ "$failures" -ne 0 ]; then
    exit 1
fi
