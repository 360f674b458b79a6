#!/bin/sh
# Check one Murphi model: run_model.sh MODEL BUILD_DIR EXPECT [NAME=VALUE ...]
# EXPECT is "pass" or the error text that the run must report.
set -eu

model=$1
build=$2
expect=$3
shift 3

name=$(basename "$model" .m)
for setting in "$@"; do
  name="$name-$(echo "$setting" | tr 'A-Z_=' 'a-z--')"
done
mkdir -p "$build"
source_file="$build/$name.m"
cp "$model" "$source_file"

# constants are overridden by rewriting their declaration
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "FAIL $name: no constant $constant" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

# a broken variant runs on one thread, so that its counterexample is the shortest and repeats
threads=2
if [ "$expect" != pass ]; then
  threads=1
fi
rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source_file"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within 300 s" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "FAIL $name: model reports an error, see $build/$name.log" >&2
    exit 1
  fi
  echo "PASS $name: $states in $elapsed s"
else
  if [ "$status" -eq 0 ] || ! grep -qF "$expect" "$build/$name.log"; then
    echo "FAIL $name: expected the error \"$expect\", see $build/$name.log" >&2
    exit 1
  fi
  echo "PASS $name: fails as it must ($expect), $states in $elapsed s"
fi
