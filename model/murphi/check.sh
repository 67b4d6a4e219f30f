#!/bin/sh
# Build and run one Murphi model with rumur and judge its result.
# usage: check.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message of the property that must fail,
# prefixed with "miss:" when the failure is a listed miss.

set -u
build=$1
name=$2
source=$3
expect=$4
shift 4
limit=${LIMIT:-300}
threads=${THREADS:-4}

mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"
cp "$source" "$model"

for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "FAIL $name: the model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL $name: rumur is not installed (apt-get install rumur)"
  exit 1
fi
if ! rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$model" \
    > "$build/$name.rumur.log" 2>&1; then
  echo "FAIL $name: rumur rejected the model, see $build/$name.rumur.log"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1; then
  echo "FAIL $name: the verifier does not compile, see $build/$name.cc.log"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

case $expect in
  pass)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $states ($seconds s)"
      exit 0
    fi
    echo "FAIL $name: $(grep -m1 -E 'failed|violated|read of|overflow|deadlock|not hit' "$log" | sed 's/^[[:space:]]*//')"
    exit 1
    ;;
  *)
    message=${expect#miss:}
    if [ "$status" -ne 0 ] && grep -qF "$message" "$log"; then
      if [ "$message" != "$expect" ]; then
        echo "MISS $name: $message (listed, a fault of the specification)"
        exit 2
      fi
      echo "PASS $name: fails as it must with \"$message\""
      exit 0
    fi
    echo "FAIL $name: expected \"$message\", see $log"
    exit 1
    ;;
esac
