#!/bin/bash
# Node cache model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${1:-$here/../../build/murphi}
mkdir -p "$work"
status=0

# Build a verifier and run it, at most five minutes
check() {
  local name=$1 source=$2 options=$3
  echo "model: $name"
  rumur --threads 4 $options "$source" -o "$work/$name.c" || return 2
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 2
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  local result=$?
  grep -E "states, .* rules fired" "$work/$name.log"
  return $result
}

# Run a model that must pass
expect_pass() {
  if check "$1" "$2" "$3"; then
    echo "model: $1 passed"
  else
    echo "model: $1 FAILED, see $work/$1.log"
    status=1
  fi
}

# Run a broken copy that must fail on the named property
expect_fail() {
  local name=$1 source=$2 options=$3 property=$4
  if cmp -s "$source" "$work/$name.m"; then
    echo "model: $name FAILED, the fault was not inserted"
    status=1
    return
  fi
  if check "$name" "$work/$name.m" "$options"; then
    echo "model: $name FAILED, the broken model passed"
    status=1
  elif grep -q "$property" "$work/$name.log"; then
    echo "model: $name failed as expected ($property)"
  else
    echo "model: $name FAILED, wrong failure, see $work/$name.log"
    status=1
  fi
}

messages=$here/cache_messages.m
pipeline=$here/cache_pipeline.m

expect_pass cache_messages "$messages" ""
expect_pass cache_pipeline "$pipeline" "--deadlock-detection off"

# Drop the set wake on a pin release
sed '/^procedure release_pin/,/^end;/{/wake_set();/d}' "$messages" > "$work/no_release_wake.m"
expect_fail no_release_wake "$messages" "" "set waiter has an owned way to wait for"

# Drop the C3 bypass of the completing fill
sed '/^function bypass/,/^end;/s/return fill_completes() & look.match\[hold.tag\];/return false;/' \
  "$pipeline" > "$work/no_fill_bypass.m"
expect_fail no_fill_bypass "$pipeline" "--deadlock-detection off" "entry waiter has a fill to come"

if [ $status -eq 0 ]; then
  echo "model: 4 passed, 0 failed"
else
  echo "model: FAILED"
fi
exit $status
