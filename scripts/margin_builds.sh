#!/usr/bin/env bash
# ============================================================================
#  margin_builds.sh    Margin builds of both grades on several placer seeds
# ============================================================================
#
#   scripts/margin_builds.sh OUT SEED...
#
# Each grade and seed is built from a clean copy of the committed flow (HEAD)
# in a folder of its own under OUT, at 2 threads, the seeds of one grade
# side by side and the grades in turn: sixteen builds at once ran out of
# the machine's 47 GB in the tree stage (run R35). The
# worst optimism of every build and the margins that they bound are then
# written to OUT/GRADE.basis.txt by flow/checks/margin_basis.py, which takes
# the margins to compare from the committed grade file, and the wire
# capacitance of ruled and plain nets of every build (make ruled-cap) to
# OUT/ruled_cap.txt by flow/checks/ruled_cap.py.

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT SEED..." >&2
  exit 2
fi
out=$(realpath -m "$1")
shift
root=$(git rev-parse --show-toplevel)
grades=${GRADES:-vrd vrd_1200}
mkdir -p "$out"

for grade in $grades; do
  for seed in "$@"; do
    work=$out/$grade-s$seed
    rm -rf "$work"
    mkdir -p "$work/src" "$work/build"
    git -C "$root" archive HEAD | tar -x -C "$work/src"
    ln -s ../build "$work/src/build"
    ( set +e
      cd "$work/src"
      make -k GRADE="$grade" PLACE_SEED="$seed" THREADS=2 flow ruled-cap > "$work/flow.log" 2>&1
      echo "$grade seed $seed: make ended with $?" > "$work/status.txt" ) &
  done
  wait
done

status=0
for grade in $grades; do
  builds=()
  for seed in "$@"; do
    cat "$out/$grade-s$seed/status.txt"
    builds+=("s$seed=$out/$grade-s$seed/build/$grade")
  done
  python3 "$root/flow/checks/margin_basis.py" --settings "$root/flow/grades/$grade.tcl" \
    --report "$out/$grade.basis.txt" "${builds[@]}" || status=1
done

tables=()
for grade in $grades; do
  for seed in "$@"; do
    build=$out/$grade-s$seed/build/$grade
    tables+=("$grade-s$seed=$build/reports/ruled_cap:$build/spef/11_route.SS.spef")
  done
done
python3 "$root/flow/checks/ruled_cap.py" --report "$out/ruled_cap.txt" "${tables[@]}" || status=1
exit $status
