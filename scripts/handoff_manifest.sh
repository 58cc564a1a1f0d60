#!/usr/bin/env bash
# ============================================================================
# handoff_manifest.sh   Checksums, commit and verdict of the hand-off
# ============================================================================
set -euo pipefail

handoff_dir=${1:?usage: handoff_manifest.sh HANDOFF_DIR [VERDICT_LINE]}
verdict=${2:-none, the sign-off command has not run on these files}
build_dir=${BUILD_DIR:-build/ccu}
manifest=$handoff_dir/manifest.txt

commit=$(git rev-parse HEAD)
if [[ -z $(git status --porcelain --untracked-files=normal) ]]; then
  tree=clean
else
  tree="modified (uncommitted changes at hand-off)"
fi

# The sign-off reads the DEF, and the views come from the database written
# with it in the same session.
sources=("$build_dir/6_final.def" "$build_dir/6_final.odb")

# Every file of the folder but the manifest itself
mapfile -t files < <(cd "$handoff_dir" && find . -maxdepth 1 -type f ! -name manifest.txt -printf '%f\n' | LC_ALL=C sort)
if (( ${#files[@]} == 0 )); then
  echo "handoff_manifest: $handoff_dir holds no files" >&2
  exit 1
fi

{
  echo "# ccu hand-off manifest"
  printf '%-10s %s\n' commit "$commit"
  printf '%-10s %s\n' tree "$tree"
  printf '%-10s %s\n' verdict "$verdict"
  for source in "${sources[@]}"; do
    printf '%-10s %s sha256 %s\n' source "$source" "$(sha256sum "$source" | cut -c1-64)"
  done
  echo
  echo "# Files, checked by: grep -E '^[0-9a-f]{64}  ' manifest.txt | sha256sum -c"
  (cd "$handoff_dir" && sha256sum "${files[@]}")
} > "$manifest.tmp"
mv "$manifest.tmp" "$manifest"
echo "handoff_manifest: ${#files[@]} files, commit ${commit:0:12} ($tree), verdict: $verdict"
