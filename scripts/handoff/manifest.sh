#!/usr/bin/env bash
# Writes the manifest of a hand-off folder, or checks the folder against it:
# manifest.sh write|check FOLDER [NOTE...]
# Each note, such as "level rename_top build/rename_top_eco", becomes a
# comment line. Written again without notes, the manifest keeps its old ones.
set -euo pipefail

action=$1
folder=$2
shift 2
manifest=manifest.txt

case $action in
  write)
    commit=$(git rev-parse HEAD)
    state=clean
    if [ -n "$(git status --porcelain)" ]; then
      state=modified
    fi
    rm -f "$folder/$manifest.new"
    files=$(cd "$folder" && find . -type f ! -path ./$manifest -printf '%P\n' | sort)
    [ -n "$files" ] || { echo "manifest: $folder holds no file"; exit 1; }
    if [ $# -gt 0 ]; then
      notes=$(printf '# %s\n' "$@")
    elif [ -f "$folder/$manifest" ]; then
      notes=$(grep '^# level ' "$folder/$manifest" || true)
    else
      notes=
    fi
    {
      echo "# Rename block hand-off"
      echo "# commit $commit ($(git describe --always --tags --dirty=-modified))"
      echo "# tree $state"
      echo "# written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
      [ -z "$notes" ] || echo "$notes"
      (cd "$folder" && sha256sum $files)
    } > "$folder/$manifest.new"
    mv "$folder/$manifest.new" "$folder/$manifest"
    echo "manifest: $(echo "$files" | wc -l) files of commit ${commit:0:12}, tree $state"
    ;;
  check)
    [ -f "$folder/$manifest" ] || { echo "check_manifest: FAIL, no $folder/$manifest"; exit 1; }
    cd "$folder"
    grep -qE '^# commit [0-9a-f]{40} ' $manifest || { echo "check_manifest: FAIL, no commit line"; exit 1; }
    grep -qE '^# tree (clean|modified)$' $manifest || { echo "check_manifest: FAIL, no tree line"; exit 1; }
    listed=$(grep -v '^#' $manifest | awk '{print $2}' | sort)
    present=$(find . -type f ! -path ./$manifest -printf '%P\n' | sort)
    unlisted=$(comm -13 <(echo "$listed") <(echo "$present"))
    if [ -n "$unlisted" ]; then
      echo "check_manifest: FAIL, files not in the manifest: $unlisted"
      exit 1
    fi
    if ! grep -v '^#' $manifest | sha256sum --strict --quiet -c -; then
      echo "check_manifest: FAIL, files differ from the manifest or are missing"
      exit 1
    fi
    echo "check_manifest: PASS, $(echo "$listed" | wc -l) files, $(grep '^# commit' $manifest | cut -c3-)"
    ;;
  *)
    echo "usage: manifest.sh write|check FOLDER"
    exit 2
    ;;
esac
