#!/usr/bin/env bash
# Release run: a clean checkout of one commit in a new folder, then, from an empty build folder,
# 'make signoff SIGNOFF_ARGS=--release' (both outlines to the GDS, each with 'signoff run --release'
# and its own checks), 'make views' (both outlines' hand-off views and their check) and
# 'make stage-digests' (each stage database's netlist and DEF digests, kept beside the record).
#
#   scripts/release_run.sh COMMIT FOLDER
#
# FOLDER must not exist. Each step's command, exit status and time go to FOLDER/release_run.txt, and
# its output to FOLDER/release_<step>.log. Every step runs even when one before it fails, and the
# script fails if any did. A stage that failed in the first step is not run again in the second.
set -uo pipefail
commit=${1:?usage: scripts/release_run.sh COMMIT FOLDER}
folder=${2:?usage: scripts/release_run.sh COMMIT FOLDER}
source_repository=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)

if [ -e "$folder" ]; then
  echo "release: $folder exists" >&2
  exit 1
fi
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)
git clone -q "$source_repository" "$folder/checkout" || exit 1
cd "$folder/checkout" || exit 1
git checkout -q "$commit" || exit 1
if [ -e build ]; then
  echo "release: the checkout has a build folder" >&2
  exit 1
fi

record=$folder/release_run.txt
{
  echo "commit $(git rev-parse HEAD)"
  echo "checkout $folder/checkout"
  echo "started $(date -u +%Y-%m-%dT%H:%M:%SZ)"
} > "$record"

failed=0
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$folder/release_$name.log" 2>&1
  local status=$?
  echo "step $name: $* -> exit $status in $(( $(date +%s) - start )) s" >> "$record"
  [ $status -eq 0 ] || failed=1
}
# One make run for both steps, so that make views does not run again a stage that failed in make
# signoff (flow/flow.mk)
export UPWELL_MAKE_RUN=release-$(date +%s)
step signoff make signoff SIGNOFF_ARGS=--release
step views make views
step digests make stage-digests
cp build/flow/stage_digests.txt "$folder/stage_digests_freeze.txt" 2>/dev/null
cp build/flow_narrow/stage_digests.txt "$folder/stage_digests_narrow.txt" 2>/dev/null
echo "ended $(date -u +%Y-%m-%dT%H:%M:%SZ)" >> "$record"
grep -h '^SIGNOFF ' "$folder"/release_signoff.log "$folder"/checkout/build/signoff_upwell_grd.log >> "$record" 2>/dev/null
cat "$record"
exit $failed
