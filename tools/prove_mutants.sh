#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# prove_mutants.sh: proofs of the top mutants that the bench leaves
# ---------------------------------------------------------------------------
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${PROOF_THREADS:-2}
budget=${PROOF_BUDGET_S:-600}
lib_dir=${ASAP7_LIBS:-/opt/orfs/flow/platforms/asap7/lib/NLDM}

# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# run takes the real folder.
mkdir -p "${PROOF_DIR:?}"
dir=$(realpath "$PROOF_DIR")
cd "$dir" || exit 1
rm -rf lib golden_sync golden_lane bypass-scan-mode bypass-scan-mode-high held-offset-insert held-leader-bit2 sby
failed=0

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
mkdir -p lib
for group in INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120; do
    gzip -dc "$lib_dir/asap7sc7p5t_$group.lib.gz" > "lib/$group.lib"
done
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" lib/
lib_flags=$(for lib in lib/*.lib; do echo "--lib $lib"; done)
lib_list=$(ls lib/*.lib | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g')

# ---------------------------------------------------------------------------
# Golden references
# ---------------------------------------------------------------------------
python3 "$repo/scripts/mutants.py" --rtl "$repo/rtl" --out golden_sync --golden ns_reset_sync.sv || exit 1
$gatesyn ref --top ns_reset_sync $lib_flags -o golden_sync/ref.v --findings golden_sync/findings.txt \
    golden_sync/ns_reset_sync.sv > golden_sync/ref.log 2>&1 || { echo "golden_sync: reference failed"; exit 1; }

python3 "$repo/scripts/mutants.py" --rtl "$repo/rtl" --out golden_lane --golden ns_pkg.sv ns_lane.sv --bound || exit 1
$gatesyn ref --top ns_lane_bounded -o golden_lane/ref.v --findings golden_lane/findings.txt \
    golden_lane/ns_pkg.sv golden_lane/ns_lane.sv golden_lane/ns_lane_bounded.sv > golden_lane/ref.log 2>&1 \
    || { echo "golden_lane: reference failed"; exit 1; }

# ---------------------------------------------------------------------------
# Mutants against the references
# ---------------------------------------------------------------------------
# prove CASE GOLDEN TOP RESET_CYCLES EXPECTED FILES..: the mutated copy is
# synthesized and checked; EXPECTED is eqcheck's exit, 0 or 1.
prove() {
    local case=$1 golden=$2 top=$3 cycles=$4 expected=$5
    shift 5
    python3 "$repo/scripts/mutants.py" --rtl "$repo/rtl" --out "$case" "$case" || { failed=1; return; }
    for file in "$@"; do
        [ -f "$case/$file" ] || cp "$golden/$file" "$case/$file"
    done
    if ! $gatesyn --top "$top" $lib_flags --same-polarity --threads "$threads" -o "$case/netlist.v" \
        $(printf "$case/%s " "$@") > "$case/synth.log" 2>&1; then
        echo "$case: synthesis failed"; failed=1; return
    fi

    # Where the reference findings name x or undriven nets, golden_x is
    # dont_care, as for the placed tile.
    local golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$golden/findings.txt"; then golden_x=dont_care; fi
    sed -e "s|@GOLDEN@|$golden/ref.v|" -e "s|@CASE@|$case|g" -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" \
        -e "s|@RESET_CYCLES@|$cycles|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget|" \
        -e "s|@THREADS@|$threads|" "$repo/tools/eqcheck_mutant.yaml" > "$case/job.yaml"

    local start=$SECONDS status
    $eqcheck --config "$case/job.yaml" > "$case/run.log" 2>&1
    status=$?
    echo "$case: eqcheck exit $status (expected $expected) in $((SECONDS - start)) s"
    grep 'Verdict' "$case/run.log" | tail -1
    [ "$status" -eq "$expected" ] || failed=1
}

prove bypass-scan-mode      golden_sync ns_reset_sync   2 0 ns_reset_sync.sv
prove bypass-scan-mode-high golden_sync ns_reset_sync   2 1 ns_reset_sync.sv
prove held-offset-insert    golden_lane ns_lane_bounded 1 1 ns_pkg.sv ns_lane.sv ns_lane_bounded.sv

# The held leader mutant itself was left undecided by eqcheck (R019).
# PROOF_HELD_LEADER=eqcheck runs that job again.
if [ "${PROOF_HELD_LEADER:-}" = eqcheck ]; then
    prove held-leader-bit2 golden_lane ns_lane_bounded 1 0 ns_pkg.sv ns_lane.sv ns_lane_bounded.sv
fi

# ---------------------------------------------------------------------------
# Held leader bit, by SymbiYosys
# ---------------------------------------------------------------------------
# eqcheck found no relation between the registers for the held leader
# mutant within a 900 s budget (R019), so the invariant behind it is proved
# by k-induction instead. Entry 1, whose leader can be 1, must fail it.
mkdir -p sby
cp golden_lane/ns_pkg.sv golden_lane/ns_lane.sv golden_lane/ns_lane_bounded.sv sby/
cp "$repo/scripts/held_leader_check.sv" "$repo/scripts/held_leader.sby" sby/
start=$SECONDS
(cd sby && sby -f held_leader.sby > sby.log 2>&1)
echo "held_leader: SymbiYosys in $((SECONDS - start)) s"
grep -E 'DONE|failed assertion' sby/sby.log
[ -f sby/held_leader_entry0_bit2/PASS ] || { echo "held_leader_entry0_bit2: not proved"; failed=1; }
[ -f sby/held_leader_entry1_bit0/FAIL ] || { echo "held_leader_entry1_bit0: did not fail"; failed=1; }

exit $failed
