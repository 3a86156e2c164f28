#!/usr/bin/env bash
# usage: scripts/bench_root.sh [BUILD_DIR] [+ops=PATH] [+rounded=0|1] [+other plusargs]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench_root
if [[ $# -gt 0 && $1 != +* ]]; then
  build=$1
  shift
fi

# ARGUMENTS
ops=
rounded=0
plusargs=()
for arg in "$@"; do
  case $arg in
    +ops=*) ops=${arg#+ops=} ;;
    +rounded=*) rounded=${arg#+rounded=} ;;
    +*) plusargs+=("$arg") ;;
    *) echo "bench_root: unexpected argument $arg" >&2; exit 2 ;;
  esac
done

if [[ $rounded != 0 && $rounded != 1 ]]; then
  echo "bench_root: +rounded must be 0 or 1" >&2
  exit 2
fi
if [[ -z $ops ]]; then
  if [[ $rounded == 1 ]]; then
    ops=$root/tests/cases/root_ops_rounded.hex
  else
    ops=$root/tests/cases/root_ops.hex
  fi
fi
ops=$(realpath -m "$ops")

# OPS FILE
if [[ ! -s $ops ]]; then
  echo "bench_root: $ops is missing or empty" >&2
  exit 1
fi
if ! grep -Eq '^[[:space:]]*[0-9a-fA-F]' "$ops"; then
  echo "bench_root: $ops holds no operations" >&2
  exit 1
fi

# BUILD
mkdir -p "$build"
rtl=${ROOT_RTL:-$root/rtl/root_reciprocal.sv}
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module tb_root_reciprocal -Mdir "$build/obj" \
  -y "$root/rtl" "$rtl" "$root/tb/tb_root_reciprocal.sv" \
  -o tb_root_reciprocal > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log" >&2
  echo "bench_root: build failed, see $build/build.log" >&2
  exit 1
}

# RUN
log=$build/bench_root.log
status=0
"$build/obj/tb_root_reciprocal" +ops="$ops" +rounded="$rounded" \
  +verilator+rand+reset+2 "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -E '^(MISMATCH|ERROR|ROOT |BENCH )' "$log" || true

if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS$' "$log"; then
  echo "bench_root: FAIL (exit $status), see $log" >&2
  exit 1
fi
