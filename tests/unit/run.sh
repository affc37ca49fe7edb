#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Builds and runs every unit testbench
# ----------------------------------------------------------------------

set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
benches="$here"
build=""
rtl=""
limit=120
plusargs=()
names=()

usage() {
  echo "usage: $0 [--root PROJECT] [--rtl FOLDER] [--benches FOLDER] [--build FOLDER] [--timeout SECONDS] [--plusarg +NAME=VALUE] [BENCH ...]"
}

while (($#)); do
  case "$1" in
    --root)    root="$(cd "$2" && pwd)"; shift 2 ;;
    --rtl)     rtl="$(cd "$2" && pwd)"; shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    --benches) benches="$(cd "$2" && pwd)"; shift 2 ;;
    --build)   build="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*)        usage; exit 2 ;;
    *)         names+=("$1"); shift ;;
  esac
done

build="$(mkdir -p "${build:-$root/build/unit}" && cd "${build:-$root/build/unit}" && pwd)"

for command in verilator timeout; do
  if ! command -v "$command" > /dev/null; then
    echo "FAIL unit benches: $command is not installed"
    exit 1
  fi
done

# ======================================================================
# Sources
# ======================================================================

# Each file under the bench folder is one testbench, and its top module
# has the file's name.
if ((${#names[@]} == 0)); then
  mapfile -t files < <(find "$benches" -name '*.sv' | sort)
else
  files=()
  for name in "${names[@]}"; do
    files+=("$(find "$benches" -name "$name.sv" | head -n 1)")
  done
fi
if ((${#files[@]} == 0)); then
  echo "FAIL unit benches: no testbench under $benches"
  exit 1
fi

# --rtl takes the design from another folder, such as the ECO revision's
# patched copy
rtl="${rtl:-$root/rtl}"
if [[ ! -f "$rtl/pea_pkg.sv" ]]; then
  echo "FAIL unit benches: no pea_pkg.sv in $rtl"
  exit 1
fi

sources=("$rtl/pea_pkg.sv")
for file in "$rtl"/*.sv; do
  if [[ "$file" != "$rtl/pea_pkg.sv" ]]; then
    sources+=("$file")
  fi
done
sources+=("$root"/tb/models/*.sv)

# ======================================================================
# Build and run
# ======================================================================

# The first bench built compiles the Verilator runtime and every later one
# links those objects. Each bench model is one C++ file built without
# optimization, because the simulations are short and the compiles are not.
# Constant loops of more than eight passes stay rolled, because the column
# bench unrolled makes 60 MB of C++.
runtime=()
passed=0
failed=0

for index in "${!files[@]}"; do
  file="${files[$index]}"
  top="$(basename "${file:-${names[$index]}}" .sv)"
  if [[ -z "$file" || ! -f "$file" ]]; then
    echo "FAIL $top: no such testbench"
    failed=$((failed + 1))
    continue
  fi

  objects="$build/$top"
  make_options=(-MAKEFLAGS "VM_PARALLEL_BUILDS=0 OPT_FAST=-O0")
  if ((${#runtime[@]})); then
    make_options+=(-MAKEFLAGS "VM_GLOBAL_FAST= VM_GLOBAL_SLOW= USER_LDFLAGS='${runtime[*]}'")
  fi

  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --unroll-count 8 "${make_options[@]}" \
       --top-module "$top" --Mdir "$objects" -o "$top" \
       "${sources[@]}" "$file" > "$build/$top.build.log" 2>&1; then
    echo "FAIL $top: cannot be built, see $build/$top.build.log"
    grep -m 5 '^%Error' "$build/$top.build.log" | sed 's/^/  /'
    failed=$((failed + 1))
    continue
  fi

  if ((${#runtime[@]} == 0)); then
    for class in $(sed -n '/^VM_GLOBAL_[A-Z]* +=/,/^$/s/^ *\([a-z_]*\) *\\$/\1/p' "$objects/V${top}_classes.mk"); do
      runtime+=("$objects/$class.o")
    done
  fi

  status=0
  timeout "$limit" "$objects/$top" "${plusargs[@]}" > "$build/$top.log" 2>&1 || status=$?

  reason=""
  if ((status == 124)); then
    reason="stopped after $limit s"
  elif ((status != 0)); then
    reason="exit status $status"
  elif grep -qE '^(FAIL|ERROR|MISS|%Error|%Fatal)' "$build/$top.log"; then
    reason="failed checks"
  elif ! grep -qx "PASS $top" "$build/$top.log"; then
    reason="no pass line"
  fi

  if [[ -z "$reason" ]]; then
    echo "PASS $top"
    passed=$((passed + 1))
  else
    echo "FAIL $top: $reason, see $build/$top.log"
    grep -m 5 -E '^(FAIL|ERROR|MISS|%Error|%Fatal)' "$build/$top.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
((failed == 0))
