#!/bin/sh
# Model cases

cases=$1
build=$2
models=$(cd "$(dirname "$0")" && pwd)
patches=$(cd "$(dirname "$cases")" && pwd)
RUMUR=${RUMUR:-rumur}
RUMURFLAGS=${RUMURFLAGS:---threads 4 --colour off}
CC=${CC:-cc}
CFLAGS=${CFLAGS:--O2 -mcx16}

trim() {
  printf '%s' "$1" | sed 's/^[[:space:]]*//; s/[[:space:]]*$//'
}

# Give the first error that the verifier reported, without its source position.
first_error() {
  sed -n '/The following is the error trace for the error:/,$p' "$1" \
    | sed -n '2,$p' | grep -m1 '[^[:space:]]' \
    | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //'
}

if [ ! -r "$cases" ]; then
  echo "model: FAIL, case table $cases not found"
  exit 1
fi
command -v "$RUMUR" > /dev/null || { echo "model: FAIL, rumur not found (apt-get install -y rumur)"; exit 1; }
mkdir -p "$build"

total=0
passed=0
missed=""
failed=""

while IFS= read -r line <&3; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  total=$((total + 1))

  # split the line into its five fields
  name=$(trim "$(printf '%s' "$line" | cut -d'|' -f1)")
  model=$(trim "$(printf '%s' "$line" | cut -d'|' -f2)")
  limit=$(trim "$(printf '%s' "$line" | cut -d'|' -f3)")
  expected=$(trim "$(printf '%s' "$line" | cut -d'|' -f4)")
  listed=$(trim "$(printf '%s' "$line" | cut -d'|' -f5)")
  fields=$(printf '%s' "$line" | tr -cd '|' | wc -c)
  if [ "$fields" -ne 4 ] || [ -z "$name" ] || [ -z "$model" ] || [ -z "$expected" ] \
     || ! [ "$limit" -gt 0 ] 2> /dev/null; then
    echo "model: FAIL, cannot read case line: $line"
    failed="$failed ${name:-?}"
    continue
  fi

  echo "model: case $name on $model (limit $limit s)"
  log=$build/$name.log
  rm -f "$build/$name.m" "$build/$name.c" "$build/$name" "$log"

  # apply the patch to a copy of the model
  if ! patch -s -o "$build/$name.m" "$models/$model.m" < "$patches/$name.patch" > "$build/$name.patch.log" 2>&1; then
    echo "model: $name FAIL, the patch does not apply (see $build/$name.patch.log)"
    failed="$failed $name"
    continue
  fi

  # generate, compile and run the verifier
  if ! $RUMUR $RUMURFLAGS --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 \
     || ! $CC $CFLAGS -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "model: $name FAIL, the verifier does not build (see $build/$name.rumur.log)"
    failed="$failed $name"
    continue
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1 < /dev/null
  status=$?
  seconds=$(($(date +%s) - start))

  # compare the reported error with the expected one
  found=$(first_error "$log")
  states=$(grep -m1 'states, .* rules fired' "$log" | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    outcome="not finished in $limit s"
  elif grep -q "No error found" "$log"; then
    outcome="no error found"
  elif [ -n "$found" ]; then
    outcome="error: $found"
  else
    outcome="no result (exit status $status)"
  fi
  [ -n "$states" ] && echo "  $states"

  match=no
  if [ -n "$found" ] && [ "$status" -ne 124 ]; then
    rest=$expected
    while [ -n "$rest" ]; do
      one=$(trim "${rest%%;*}")
      case "$rest" in
        *';'*) rest=${rest#*;} ;;
        *) rest= ;;
      esac
      [ "$found" = "$one" ] && match=yes
    done
  fi

  if [ $match = yes ]; then
    passed=$((passed + 1))
    echo "model: $name PASS in $seconds s, $outcome"
    if [ -n "$listed" ]; then
      echo "model: $name is listed as a miss but shows its error, so its listing is out of date"
    fi
  elif [ -n "$listed" ] && { [ "$status" -eq 124 ] || grep -q "No error found" "$log"; }; then
    missed="$missed $name"
    echo "model: $name MISS in $seconds s, $outcome (listed: $listed)"
  else
    failed="$failed $name"
    echo "model: $name FAIL in $seconds s, $outcome, expected: $expected"
  fi
done 3< "$cases"

# report the totals
count() {
  set -- $1
  echo $#
}
echo "model: $total cases, $passed show their error, $(count "$missed") listed misses${missed:+ (${missed# })}, $(count "$failed") failed${failed:+ (${failed# })}"
[ -z "$failed" ]
