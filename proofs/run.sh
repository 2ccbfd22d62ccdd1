#!/bin/bash
# run.sh NAME MUTANT MODULE PROOF RTL_DIR WORK REVISION
# The proof must pass, and its negative case must fail with a counterexample.
set -u
name=$1
mutant=$2
module=$3
proof=$4
rtl=$5
work=$6
revision=$7
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work"
case $revision in
    a) echo "// revision A" > "$work/revision.vh" ;;
    b) echo '`define REVISION_B' > "$work/revision.vh" ;;
    *) printf '`define REVISION_B\n`define SPEED_GRADE\n' > "$work/revision.vh" ;;
esac

echo "\`define MUTANT_$name" >> "$work/revision.vh"

# Signals that a proof's invariants name
case $name in
    tail_valid) options="--cut-sram" ;;
    commit_next_delay) options="--state next_delay" ;;
    decided_after_decision) options="--state decided" ;;
    decided_read) options="--state -" ;;
    *) options="" ;;
esac
if [ "$proof" = scheduler ]; then
    options="$options --probe decided,slot_normal,next_normal,replay_count,replay_delay,frame_delay,pending_delay,next_delay"
fi

# Units around the module, then its reference and mutated copies
python3 "$here/mutate.py" "$rtl/frame_timer.v" frame_timer frame_timer "$work/frame_timer.v" --probe slot_count || exit 1
for unit in sample_packer sync_cell; do
    python3 "$here/mutate.py" "$rtl/$unit.v" $unit $unit "$work/$unit.v" || exit 1
done
if [ "$module" != - ]; then
    python3 "$here/mutate.py" "$rtl/$module.v" "$module" "${module}_reference" "$work/reference.v" $options >> "$work/revision.vh" || exit 1
    python3 "$here/mutate.py" "$rtl/$module.v" "$module" "${module}_mutant" "$work/mutant.v" --mutant "$mutant" $options > /dev/null || exit 1
fi
cp "$here/$proof.sby" "$here/$proof.sv" "$work/"

cd "$work"
limit=${PROOF_TIMEOUT:-120}
start=$(date +%s)
timeout "$limit" sby -f "$proof.sby" proof > proof.log 2>&1
proof_rc=$?
proof_seconds=$(( $(date +%s) - start ))
start=$(date +%s)
timeout "$limit" sby -f "$proof.sby" negative > negative.log 2>&1
negative_rc=$?
negative_seconds=$(( $(date +%s) - start ))

# sby exits 0 on a pass and 2 on a counterexample. Anything else is undecided or broken.
status=0
if [ $proof_rc -ne 0 ]; then
    echo "PROOF FAIL $name ($revision): the proof ended with code $proof_rc, see $work/proof.log"
    grep -E 'summary|Assert failed|DONE|ERROR' proof.log | tail -5
    status=1
fi
if [ $negative_rc -ne 2 ]; then
    echo "PROOF FAIL $name ($revision): the negative case ended with code $negative_rc instead of a counterexample, see $work/negative.log"
    status=1
fi
if [ $status -eq 0 ]; then
    where=$(grep -m1 -oE 'failed assertion [^ ]+ at [^ ]+' negative.log | sed 's/.* at //')
    file=${where%%:*}
    line=${where#*:}
    line=${line%%.*}
    text=$(sed -n "${line}p" "$file" 2>/dev/null | sed 's/^ *//')
    step=$(grep -m1 -oE 'failed assertion .* step [0-9]+' negative.log | grep -oE '[0-9]+$')
    echo "PROOF PASS $name ($revision): proved in $proof_seconds s; negative case fails in $negative_seconds s, step ${step:-0}, at $file:$line: $text"
fi
exit $status
