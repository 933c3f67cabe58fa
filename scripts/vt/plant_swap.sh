#!/bin/bash
# Gives one placed cell of a DEF another threshold flavor, in place. Used by
# the faults of the recovered levels' sign-off configurations.
# Arguments: DEF, cell, flavor suffix (R, L or SL).
set -euo pipefail
def=$1
cell=$2
flavor=$3
# DEF escapes brackets in names; every regex character is escaped here.
name=$(printf '%s' "$cell" | sed 's/[][\\.*^$/+?(){}|]/\\&/g')
case $flavor in R|L|SL) ;; *) echo "plant_swap: unknown flavor $flavor"; exit 1;; esac
count=$(grep -cE "^ *- ${name} [A-Za-z0-9]+_ASAP7_75t_(R|L|SL) " "$def" || true)
if [ "$count" -ne 1 ]; then
  echo "plant_swap: $cell is placed $count times in $def"
  exit 1
fi
sed -i -E "s/^( *- ${name} [A-Za-z0-9]+_ASAP7_75t_)(R|L|SL) /\\1${flavor} /" "$def"
grep -E "^ *- ${name} " "$def"
