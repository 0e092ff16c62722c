#!/bin/sh
# Model checks of the deskew pool. Needs rumur and a C compiler.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${FORMAL_BUILD:-$here/../build/formal}
# One thread, so that a variant finds the same first counterexample, with its
# message, on every run: with two threads rejoin_at_head ended on another
# assertion.
threads=${FORMAL_THREADS:-1}
mkdir -p "$build"
status=0

# Check one model; expect is "pass" or the message its counterexample must give.
check() {
    name=$1
    source=$2
    expect=$3
    rumur --deadlock-detection off --output "$build/$name.c" "$source" || { echo "FAIL $name: rumur"; status=1; return; }
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc"; status=1; return; }
    start=$(date +%s)
    timeout 300 "$build/$name" --threads "$threads" > "$build/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
    if [ "$code" -eq 124 ]; then
        echo "FAIL $name: undecided after 300 s"
        status=1
    elif [ "$expect" = pass ]; then
        if [ "$code" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
            echo "PASS $name: ${states:-?} states, $seconds s"
        else
            echo "FAIL $name: see $build/$name.log"
            status=1
        fi
    elif [ "$code" -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
        echo "PASS $name: fails as it should ($expect), ${states:-?} states, $seconds s"
    else
        echo "FAIL $name: expected a counterexample ($expect)"
        status=1
    fi
}

# Flip one rule choice of a model into a copy under build/
variant() {
    model=$1
    setting=$2
    value=$3
    out="$build/${model}_$(echo "$setting" | tr 'A-Z' 'a-z').m"
    sed "s/^  $setting: .*;/  $setting: $value;/" "$here/$model.m" > "$out"
    grep -q "^  $setting: $value;" "$out" || { echo "FAIL $model: no setting $setting"; status=1; }
    echo "$out"
}

check pool_messages "$here/pool_messages.m" pass

check header_freed_at_send "$(variant pool_messages HEADER_HELD false)" \
    "lane drops a section that is waiting in the pool"
check rejoin_at_head "$(variant pool_messages REJOIN_AT_HEAD true)" \
    "claim away from the head"
check unclaimed_prb_waits "$(variant pool_messages UNCLAIMED_AGE false)" \
    "liveness property \"the pool drains\" violated"
check sent_key_claimed_again "$(variant pool_messages REFUSE_SENT_KEY false)" \
    "section sent twice"
check section_lost_from_all "$(variant pool_messages CHECK_SECTION_LOSS true)" \
    "a section delivered by a lane that stayed expected is sent"
check lane_shut_out "$(variant pool_messages CHECK_SHUT_OUT true)" \
    "lane drops a section while older words wait for it"
check complete_by_count "$(variant pool_messages COMPLETE_BY_COUNT true)" \
    "word sent without a delivery still due"
check positions_not_dragged "$(variant pool_messages DRAG_ON_FREE false)" \
    "invariant \"positions lie between tail and head\" failed"

exit $status
