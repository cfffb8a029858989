#!/bin/bash
# Resumes a release run in a new checkout of the same sources
#   usage: scripts/build_stamp.sh save|resume
# make judges its stages by file dates, and a new checkout dates every source after every database in
# a build folder kept from an earlier session, so make would start again from synthesis. save writes
# the content sum of the sources that the build reads; resume, when the sum is unchanged, dates the
# build folder's files (the sign-off parts' stamps and the sources' sum included) after the sources
# again, in their old order, and lists their old dates in build/resume_N.txt so that a run record can
# name both parts.
set -uo pipefail
sources="rtl tb model flow constraints scripts eco tests signoff design.json Makefile"
stamp=build/source.sum
log=build/release_run.log
mkdir -p build

sum=$(git ls-files -z -- $sources | xargs -0 sha1sum | sha1sum | cut -c1-40)
if [ -z "$sum" ]; then
  echo "build_stamp: FAIL no sources listed by git"
  exit 1
fi

case "${1:-}" in
  save)
    # The sum is rewritten only when it changes, since the sign-off parts' stamps depend on its date.
    if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
      echo "$sum" > "$stamp"
    fi
    echo "$(date '+%F %T') part started, commit $(git rev-parse --short HEAD), sources $sum, host $(hostname), $(nproc) cores" >> "$log"
    ;;
  resume)
    if [ ! -f "$stamp" ]; then
      echo "build_stamp: no earlier run in this build folder"
      exit 0
    fi
    if [ "$(cat "$stamp")" != "$sum" ]; then
      echo "build_stamp: the sources differ from the earlier run's, so make judges the build by its dates"
      exit 0
    fi
    part=$(ls build/resume_*.txt 2>/dev/null | wc -l)
    list=build/resume_$((part + 1)).txt
    find build/flow/ build/stamps/ "$stamp" -type f -printf '%T@ %p\n' 2>/dev/null | sort -n > "$list"
    # The files keep their order within the last two seconds, after a checkout made before them and
    # before anything that this run writes.
    count=$(wc -l < "$list")
    now=$(date +%s)
    awk -v start=$((now - 2)) -v count="$count" '{ printf "%.9f %s\n", start + NR / (count + 1), $2 }' "$list" |
      while read -r time file; do
        touch -d "@$time" "$file"
      done
    echo "build_stamp: $count files of the earlier run dated after the sources again, old dates in $list"
    echo "$(date '+%F %T') resumed on the same sources, $count files re-dated ($list)" >> "$log"
    ;;
  *)
    echo "usage: scripts/build_stamp.sh save|resume"
    exit 2
    ;;
esac
