#!/usr/bin/env bash
# ============================================================================
# setup_kit.sh   Run-time ASAP7 kit without the withdrawn SRAM
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
source_dir=${PLATFORM_SOURCE:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
kit_dir=${KIT_DIR:-$root/build/kit/asap7}
withdrawn=fakeram_256x128

if [[ ! -d $source_dir || ! -f $source_dir/config.mk ]]; then
  echo "setup_kit: no ASAP7 platform at $source_dir" >&2
  exit 1
fi
source_dir=$(cd "$source_dir" && pwd -P)

# Fresh tree beside the old one
mkdir -p "$(dirname "$kit_dir")"
staging=$(mktemp -d "$(dirname "$kit_dir")/.asap7.XXXXXX")
trap 'rm -rf "$staging"' EXIT

# Mirror folders, link files
(cd "$source_dir" && find . -type d) | while read -r dir; do
  mkdir -p "$staging/$dir"
done
(cd "$source_dir" && find . \( -type f -o -type l \) ! -name "*${withdrawn}*") | while read -r file; do
  ln -s "$source_dir/${file#./}" "$staging/$file"
done

# Withdrawn views must be gone, by name and by content
if find -L "$staging" -name "*${withdrawn}*" | grep -q .; then
  echo "setup_kit: a view named $withdrawn is still in the kit" >&2
  exit 1
fi
if grep -rlIs -- "$withdrawn" -R "$staging" | grep -q .; then
  echo "setup_kit: kit files still name $withdrawn:" >&2
  grep -rlIs -- "$withdrawn" -R "$staging" >&2
  exit 1
fi
if [[ ! -f $staging/lef/fakeram_256x64.lef || ! -f $staging/lib/NLDM/fakeram_256x64.lib ]]; then
  echo "setup_kit: fakeram_256x64 views are missing from $source_dir" >&2
  exit 1
fi

# Swap in the new tree
rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
trap - EXIT
echo "setup_kit: $kit_dir from $source_dir, without $withdrawn"
