#!/usr/bin/env bash
# ============================================================================
# seeded_faults.sh   A check must refuse each seeded fault
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "seeded faults: $*"
  echo "usage: tests/seeded_faults.sh --check SCRIPT --src DIR [--base DIR] --work DIR --fault PATCH LINE [--fault PATCH LINE ...]"
  exit 2
}

check=""
src=""
base=""
work=""
patches=()
expected=()
while (( $# > 0 )); do
  case $1 in
    --check) check=${2-}; shift 2 || usage "--check needs a script" ;;
    --src)   src=${2-};   shift 2 || usage "--src needs a folder" ;;
    --base)  base=${2-};  shift 2 || usage "--base needs a folder" ;;
    --work)  work=${2-};  shift 2 || usage "--work needs a folder" ;;
    --fault)
      (( $# >= 3 )) || usage "--fault needs a patch and the line it must give"
      patches+=("$2")
      expected+=("$3")
      shift 3
      ;;
    *) usage "unknown option $1" ;;
  esac
done

# Inputs
[[ -n $check && -n $src && -n $work ]] || usage "--check, --src and --work must be given"
(( ${#patches[@]} > 0 )) || usage "no --fault given"
[[ -x $check ]] || { echo "seeded faults: $check is not an executable check"; exit 1; }
for folder in "$src" ${base:+"$base"}; do
  [[ -f $folder/design.json ]] || { echo "seeded faults: no $folder/design.json"; exit 1; }
done
for index in "${!patches[@]}"; do
  [[ -f ${patches[index]} ]] || { echo "seeded faults: no ${patches[index]}"; exit 1; }
  # An empty line would match any verdict.
  [[ -n ${expected[index]} ]] || { echo "seeded faults: no line given for ${patches[index]}"; exit 1; }
done

run_check() {
  "$check" ${base:+--base "$base"} --src "$1" --work "$2"
}

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

failed=0
for index in "${!patches[@]}"; do
  patch_file=${patches[index]}
  name=$(basename "$patch_file" .patch)
  copy=$work/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$src" "$copy/src"
  if ! patch -p1 --no-backup-if-mismatch --forward --batch -d "$copy/src" < "$patch_file" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "seeded faults: $patch_file does not apply to $src"
    failed=$((failed + 1))
    continue
  fi

  run_check "$copy/src" "$copy/work" > "$copy/check.log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$copy/check.log")

  if (( status == 0 )); then
    echo "seeded faults: $name was not refused ($verdict)"
    failed=$((failed + 1))
  elif ! grep -qE "${expected[index]}" <<< "$verdict"; then
    echo "seeded faults: $name failed, but not as expected: $verdict"
    failed=$((failed + 1))
  else
    echo "seeded faults: $name refused: $verdict"
  fi
done

# ----------------------------------------------------------------------------
# Clean copy
# ----------------------------------------------------------------------------

mkdir -p "$work"
run_check "$src" "$work/clean" > "$work/clean.log" 2>&1
status=$?
verdict=$(tail -n 1 "$work/clean.log")
if (( status != 0 )); then
  echo "seeded faults: the clean copy failed: $verdict"
  failed=$((failed + 1))
else
  echo "seeded faults: clean copy: $verdict"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if (( failed != 0 )); then
  echo "seeded faults: $failed of $(( ${#patches[@]} + 1 )) runs not as expected"
  exit 1
fi
case ${#patches[@]} in
  1) refused="the fault" ;;
  2) refused="both faults" ;;
  *) refused="all ${#patches[@]} faults" ;;
esac
echo "seeded faults: $refused refused, clean copy passed"
