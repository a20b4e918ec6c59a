#!/bin/bash
# Build and run one Murphi model with rumur; model.mk gives the runs.
# usage: run_model.sh pass|fail NAME MODEL DEADLOCK [EXPECTED] [CONSTANT=VALUE ...]
set -u -o pipefail

mode=$1
name=$2
model=$3
deadlock=$4
shift 4
expected=""
if [ "$mode" = fail ]; then
  expected=$1
  shift
fi

build=${MODEL_BUILD:-build/model}
mkdir -p "$build"
source_file=$build/$name.m
cp "$model" "$source_file"

# constants are set by editing their declarations, and each edit must take effect
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: [a-z0-9]*;" "$source_file"; then
    echo "model $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$source_file"
done

if ! rumur --threads 4 --pack-state off --deadlock-detection "$deadlock" \
     --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1; then
  echo "model $name: rumur failed, see $build/$name.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "model $name: compile failed, see $build/$name.cc.log"
  exit 1
fi

start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]\+\) states, \([0-9]\+\) rules fired.*/\1 states, \2 rules/p' "$build/$name.log" | tail -1)
if [ -z "$states" ]; then
  echo "model $name: no state count in $build/$name.log"
  exit 1
fi

if [ "$mode" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "model $name: FAIL after $seconds s, $states, see $build/$name.log"
    grep -m 3 -e "failed" -e "violated" -e "deadlock" -e "not hit" "$build/$name.log"
    exit 1
  fi
  echo "model $name: pass in $seconds s, $states"
else
  # The threads race, so a hazard may show up as any of its listed errors.
  patterns=()
  IFS='|' read -r -a alternatives <<< "$expected"
  for text in "${alternatives[@]}"; do
    patterns+=(-e "$text")
  done
  found=$(grep -m 1 -o -F "${patterns[@]}" "$build/$name.log")
  if [ $status -eq 0 ] || [ -z "$found" ]; then
    echo "model $name: expected an error with '$expected', see $build/$name.log"
    exit 1
  fi
  echo "model $name: fails as expected in $seconds s, $states ($found)"
fi
