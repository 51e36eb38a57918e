#!/usr/bin/env bash
# Equivalence proofs of the CRC error counter's mutants, in gatesyn and eqcheck
set -Eeuo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
tree=$repo
out=$repo/build/prove_counter_mutants
budget=600
before=bd16c29
list=$repo/tests/mutants/crc_counter_mutants.txt
chosen=()

# Names after the options prove those mutants alone, else every mutant that the list calls
# equivalent. --tree proves them on the RTL of another tree, such as an ECO's patched copy, while
# release 1.0's files still come from this checkout's history.
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --before) before=$2; shift 2 ;;
        --list) list=$(realpath "$2"); shift 2 ;;
        --tree) tree=$(realpath "$2"); shift 2 ;;
        -*) echo "usage: $0 [--out DIR] [--budget SECONDS] [--before COMMIT] [--list FILE] [--tree DIR] [MUTANT...]" >&2
            exit 2 ;;
        *) chosen+=("$1"); shift ;;
    esac
done

stop() {
    echo "prove_counter_mutants: $1" >&2
    exit 1
}

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
for tool in gatesyn eqcheck git python3 timeout; do
    command -v $tool >/dev/null || stop "$tool not found"
done
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for needed in "$lib" "$list" "$repo/tools/prove_counter_mutants.yaml" "$tree/rtl/reg_bank.sv"; do
    [ -f "$needed" ] || stop "$needed is missing"
done

trap 'echo "prove_counter_mutants: stopped at line $LINENO" >&2' ERR

# eqcheck refuses a path through a link, so everything runs below the real folder
mkdir -p "$out"
out=$(realpath "$out")
template=$repo/tools/prove_counter_mutants.yaml

if [ ${#chosen[@]} -eq 0 ]; then
    mapfile -t chosen < <(awk '!/^#/ && $2 == "equivalent" { print $1 }' "$list")
fi
if [ ${#chosen[@]} -eq 0 ]; then
    stop "no mutant to prove in $list"
fi

# mutated files
# The counter's lines are those that differ from release 1.0, as in the mutant runs.
rm -rf "$out/release" "$out/mutated" "$out/trees" "$out/views"
mkdir -p "$out/release/rtl"
for file in csi_rx.sv reg_bank.sv; do
    git -C "$repo" show "$before:rtl/$file" > "$out/release/rtl/$file"
done
python3 "$repo/tools/counter_mutants.py" --tree "$tree" --release "$out/release" --list "$list" \
    --write "$out/mutated" "${chosen[@]}" > "$out/mutated.log"

# source trees
for mutant in rtl "${chosen[@]}"; do
    mkdir -p "$out/trees/$mutant"
    cp -r "$tree/rtl" "$out/trees/$mutant/rtl"
    if [ "$mutant" != rtl ]; then
        cp -r "$out/mutated/$mutant/rtl/." "$out/trees/$mutant/rtl/"
    fi
done

# Views of the register bank
# The ring loads the snapshot only on an sck edge while armed is high, and armed rises on the
# same clk edge that first loads the held copies. bank_snapshot_view shows the snapshot only
# while armed. ring_bank_view puts the ring itself beside the bank, on its own clock and reset
# as in munnar_core, and shows all that the pair drives into the rest of the core.
mkdir -p "$out/views"
cat > "$out/views/bank_snapshot_view.sv" <<'EOF'
module bank_snapshot_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cs_n,
  input  logic [159:0] ring_fields,
  output logic [127:0] snapshot_read,
  output logic         ring_armed,
  output logic         soft_rst,
  output logic         cfg_phy_en,
  output logic [1:0]   cfg_lane_en,
  output logic [2:0]   cfg_term_en,
  output logic [5:0]   cfg_settle,
  output logic [9:0]   cfg_roi_col,
  output logic [9:0]   cfg_roi_row,
  output logic [9:0]   cfg_frame_lines,
  output logic [7:0]   cfg_mod_thr,
  output logic [15:0]  cfg_resid_thr,
  output logic         cmd_start,
  output logic         cmd_clear,
  output logic         cal_req,
  output logic         cal_we,
  output logic [7:0]   cal_addr,
  output logic [31:0]  cal_wdata,
  input  logic         cal_done,
  input  logic [31:0]  cal_rdata,
  input  logic         cal_free,
  output logic         map_req,
  output logic [11:0]  map_addr,
  input  logic         map_done,
  input  logic [31:0]  map_rdata,
  input  logic         map_free,
  input  logic         stat_ready,
  input  logic         stat_error,
  input  logic [3:0]   stat_abort_cause,
  input  logic         measuring,
  input  logic         pass_active,
  input  logic [3:0]   frame_count,
  input  logic         start_dropped_pulse,
  input  logic         ecc_corrected_pulse,
  input  logic         ignored_packet_pulse,
  input  logic         crc_error_pulse,
  input  logic         result_buf,
  input  logic [5:0]   rows_measured,
  input  logic [15:0]  mean_gap,
  input  logic [15:0]  mean_flush,
  input  logic [1:0]   vc,
  input  logic         lane_swap
);

  logic [127:0] snapshot;

  reg_bank bank (.*);

  assign snapshot_read = ring_armed ? snapshot : '0;

endmodule
EOF
cat > "$out/views/ring_bank_view.sv" <<'EOF'
module ring_bank_view (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         sck,
  input  logic         rst_n,
  input  logic         cs_n,
  input  logic         mosi,
  input  logic         test_mode,
  output logic         miso,
  output logic         soft_rst,
  output logic         cfg_phy_en,
  output logic [1:0]   cfg_lane_en,
  output logic [2:0]   cfg_term_en,
  output logic [5:0]   cfg_settle,
  output logic [9:0]   cfg_roi_col,
  output logic [9:0]   cfg_roi_row,
  output logic [9:0]   cfg_frame_lines,
  output logic [7:0]   cfg_mod_thr,
  output logic [15:0]  cfg_resid_thr,
  output logic         cmd_start,
  output logic         cmd_clear,
  output logic         cal_req,
  output logic         cal_we,
  output logic [7:0]   cal_addr,
  output logic [31:0]  cal_wdata,
  input  logic         cal_done,
  input  logic [31:0]  cal_rdata,
  input  logic         cal_free,
  output logic         map_req,
  output logic [11:0]  map_addr,
  input  logic         map_done,
  input  logic [31:0]  map_rdata,
  input  logic         map_free,
  input  logic         stat_ready,
  input  logic         stat_error,
  input  logic [3:0]   stat_abort_cause,
  input  logic         measuring,
  input  logic         pass_active,
  input  logic [3:0]   frame_count,
  input  logic         start_dropped_pulse,
  input  logic         ecc_corrected_pulse,
  input  logic         ignored_packet_pulse,
  input  logic         crc_error_pulse,
  input  logic         result_buf,
  input  logic [5:0]   rows_measured,
  input  logic [15:0]  mean_gap,
  input  logic [15:0]  mean_flush,
  input  logic [1:0]   vc,
  input  logic         lane_swap
);

  logic [127:0] snapshot;
  logic [159:0] ring_fields;
  logic         ring_armed;

  spi_ring ring (
    .sck         (sck),
    .rst_n       (rst_n),
    .cs_n        (cs_n),
    .mosi        (mosi),
    .test_mode   (test_mode),
    .armed       (ring_armed),
    .miso        (miso),
    .snapshot    (snapshot),
    .ring_fields (ring_fields)
  );

  reg_bank bank (
    .*,
    .rst_n (core_rst_n)
  );

endmodule
EOF

# units: modules in the order they are read, top, and the job's reset, clocks and constants
declare -A modules=(
    [csi_rx]="clock_gate csi_ecc csi_crc16 pixel_fifo csi_rx"
    [reg_bank]="clock_gate sync_2ff reg_bank"
    [bank_view]="clock_gate sync_2ff reg_bank bank_snapshot_view"
    [ring_view]="clock_gate sync_2ff spi_ring reg_bank ring_bank_view"
)
declare -A tops=([csi_rx]=csi_rx [reg_bank]=reg_bank [bank_view]=bank_snapshot_view [ring_view]=ring_bank_view)
declare -A resets=([ring_view]="rst_n: 0, core_rst_n: 0")
declare -A clocks=([ring_view]="'clk', 'sck'")
declare -A constants=([csi_rx]="test_mode: 0" [reg_bank]="test_mode: 0" [bank_view]="test_mode: 0"
    [ring_view]="test_mode: 0")

# The ring and the bank run on two clocks, so their free registers need the checker's
# best-effort crossings, and the control rule is dropped because it refuses a register of one
# side that has no partner of its own in the other.
declare -A crossings=([ring_view]=best_effort)
declare -A control_rules=([ring_view]=off)

sources() {
    local tree=$1 module
    for module in ${modules[$2]}; do
        if [ -f "$out/views/$module.sv" ]; then
            echo "$out/views/$module.sv"
        else
            echo "$out/trees/$tree/rtl/$module.sv"
        fi
    done
}

# write_job FOLDER UNIT GOLDEN CANDIDATE COARSE HINTS [CONTROL_RULE]
write_job() {
    sed -e "s|@TOP@|${tops[$2]}|" -e "s|@LIBS@|$lib|" -e "s|@COARSE@|$5|" -e "s|@HINTS@|$6|" \
        -e "s|@RESET@|${resets[$2]:-rst_n: 0}|" -e "s|@CLOCKS@|${clocks[$2]:-'clk'}|" \
        -e "s|@CONSTANTS@|${constants[$2]:-}|" -e "s|@CROSSINGS@|${crossings[$2]:-refused}|" \
        -e "s|@CONTROL_RULE@|${7:-${control_rules[$2]:-on}}|" -e "s|@BUDGET@|$budget|" \
        -e "s|@GOLDEN@|$3|" -e "s|@CANDIDATE@|$4|" "$template" > "$1/job.yaml"
}

seconds_since() {
    awk -v start="$1" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }'
}

summary=$out/summary.txt
printf '%-50s %-8s %-5s %-8s %s\n' check expected exit seconds verdict > "$summary"
unexpected=0
check_ok=1

# run_check NAME EXPECTED FOLDER: eqcheck in FOLDER, one line of the summary
# A hung checker is stopped well past its own budget and counts as no answer.
run_check() {
    local start=$EPOCHREALTIME exit_code=0 verdict
    (cd "$3" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$3/eqcheck.log" 2>&1 || exit_code=$?
    verdict=$(grep -o 'Verdict: [A-Z-]*' "$3/eqcheck.log" | tail -n 1 | cut -d' ' -f2 || true)
    if [ -z "$verdict" ]; then
        echo "prove_counter_mutants: no verdict in $3/eqcheck.log" >&2
        if [ "$exit_code" -eq 0 ]; then
            exit_code=5
        fi
    fi
    printf '%-50s %-8s %-5s %-8s %s\n' "$1" "$2" "$exit_code" "$(seconds_since "$start")" \
        "${verdict:-none}" | tee -a "$summary"
    if [ "$exit_code" -ne "$2" ]; then
        unexpected=$((unexpected + 1))
        check_ok=0
    fi
}

# link NAME UNIT TREE FOLDER SIDE: one side's netlist in FOLDER against the reference of its RTL
link() {
    local work=$out/$1
    rm -rf "$work"
    mkdir -p "$work/in"
    gatesyn ref --top "${tops[$2]}" --lib "$lib" -o "$work/in/reference.v" $(sources "$3" "$2") \
        > "$work/reference.log" 2>&1 || stop "no reference, see $work/reference.log"
    cp "$4/in/$5.v" "$work/in/netlist.v"
    cp -r "$4/in/$5_stages" "$work/in/stages"
    write_job "$work" "$2" "['in/reference.v', 'in/reference.v.boxes']" \
        "['in/netlist.v', 'in/reference.v.boxes']" true "'in/stages'"
    run_check "$1" 0 "$work"
}

# prove NAME EXPECTED UNIT MUTANT [CONTROL_RULE]
# Both trees are synthesized alike and the two netlists compared. Where they must be equal, each
# netlist is also proved equal to its own RTL, so that the chain runs from RTL to RTL.
prove() {
    local name=$1 expected=$2 unit=$3 mutant=$4 control_rule=${5:-}
    local work=$out/$name
    rm -rf "$work"
    mkdir -p "$work/in"

    gatesyn --top "${tops[$unit]}" --lib "$lib" --threads 4 --same-polarity \
        --choices "$work/choices.txt" --stages "$work/in/golden_stages" -o "$work/in/golden.v" \
        $(sources rtl "$unit") > "$work/golden_synthesis.log" 2>&1 \
        || stop "synthesis failed, see $work/golden_synthesis.log"
    gatesyn --top "${tops[$unit]}" --lib "$lib" --threads 4 --same-polarity \
        --like "$work/choices.txt" --stages "$work/in/candidate_stages" -o "$work/in/candidate.v" \
        $(sources "$mutant" "$unit") > "$work/candidate_synthesis.log" 2>&1 \
        || stop "synthesis failed, see $work/candidate_synthesis.log"

    write_job "$work" "$unit" "'in/golden.v'" "'in/candidate.v'" false "" "$control_rule"
    run_check "$name" "$expected" "$work"

    if [ "$expected" -eq 0 ]; then
        link "$name.golden" "$unit" rtl "$work" golden
        link "$name.candidate" "$unit" "$mutant" "$work" candidate
    fi
}

# A mutant of csi_rx reaches the rest of the chip only through that unit's ports. A mutant of
# reg_bank must show at the bank's own snapshot, so that the views are seen to hide it.
results=$out/mutants.txt
printf '%-28s %-9s %-8s %s\n' mutant unit seconds result > "$results"
not_proved=0
for mutant in "${chosen[@]}"; do
    start=$EPOCHREALTIME
    check_ok=1

    # A register that the mutant leaves without a reset has no partner in the RTL, and the
    # control rule refuses such a register. The rule is dropped for these proofs alone, since
    # the mutant takes a clear away and adds no pulse.
    control_rule=
    if [ "$(awk -v name="$mutant" '$1 == name { print $3 }' "$list")" = noreset ]; then
        control_rule=off
    fi

    file=$(cd "$out/mutated/$mutant" && find rtl -type f)
    case $file in
        rtl/csi_rx.sv)
            unit=csi_rx
            prove "$mutant" 0 csi_rx "$mutant" "$control_rule" ;;
        rtl/reg_bank.sv)
            unit=reg_bank
            prove "$mutant.bank_alone" 1 reg_bank "$mutant" "$control_rule"
            prove "$mutant.bank_view" 0 bank_view "$mutant" "$control_rule"
            prove "$mutant.ring_view" 0 ring_view "$mutant" ;;
        *)
            stop "$mutant changes $file, which has no unit here" ;;
    esac
    result=proved
    if [ "$check_ok" -eq 0 ]; then
        result="not proved"
        not_proved=$((not_proved + 1))
    fi
    printf '%-28s %-9s %-8s %s\n' "$mutant" "$unit" "$(seconds_since "$start")" "$result" | tee -a "$results"
done

echo "prove_counter_mutants: $((${#chosen[@]} - not_proved)) of ${#chosen[@]} mutants proved equal," \
    "$unexpected of $(($(wc -l < "$summary") - 1)) checks ended otherwise than expected" | tee -a "$results"
if [ "$not_proved" -ne 0 ]; then
    exit 1
fi
