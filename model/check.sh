#!/bin/bash
# check.sh MODEL FAULT OUTDIR [EXPECTED]
# FAULT 0 must finish clean; any other fault must stop with EXPECTED.
set -u
model=$1
fault=$2
out=$3
expected=${4:-}
name=$model.$fault
here=$(dirname "$0")
mkdir -p "$out"

# a fault variant drops the covers, because an unhit cover stops rumur
# before it checks liveness
if [ "$fault" = 0 ]; then
    sed "s/^  FAULT : 0;/  FAULT : $fault;/" "$here/$model.m" > "$out/$name.m"
else
    sed -e "s/^  FAULT : 0;/  FAULT : $fault;/" -e '/^ *cover "/d' "$here/$model.m" > "$out/$name.m"
fi
if ! grep -q "^  FAULT : $fault;" "$out/$name.m"; then
    echo "FAIL model:$name (FAULT constant not found)"
    exit 0
fi

# one thread, so that a trace is the shortest one
if ! rumur --threads 1 --deadlock-detection stuck -o "$out/$name.c" "$out/$name.m" \
        > "$out/$name.gen.log" 2>&1; then
    echo "FAIL model:$name (rumur)"
    exit 0
fi
# never -march=native, gcc 12 miscompiles under it on some hosts
if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
        > "$out/$name.cc.log" 2>&1; then
    echo "FAIL model:$name (gcc)"
    exit 0
fi

start=$(date +%s.%N)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
echo "$model fault $fault: exit $status, $states, ${seconds} s" >> "$out/summary.txt"

if [ "$status" = 124 ]; then
    echo "FAIL model:$name (over five minutes)"
elif [ "$fault" = 0 ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$out/$name.log"; then
        echo "PASS model:$name"
    else
        echo "FAIL model:$name (see $out/$name.log)"
    fi
elif [ "$status" != 0 ] && grep -qF -- "$expected" "$out/$name.log"; then
    echo "PASS model:$name caught"
else
    echo "FAIL model:$name not caught (see $out/$name.log)"
fi
