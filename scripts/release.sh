#!/usr/bin/env bash
# usage: scripts/release.sh [THREADS]
#
# `make signoff` for both revisions from this checkout. The profile starts
# from the base's floorplan databases (band and top), so the base's band is
# floorplanned first; then the two revisions run side by side, the profile
# waiting at each level for the base database that it reads: the base
# band's final database, which its band's frozen check compares against,
# before that sign-off run, the base top's floorplan before its own top,
# and the base top's final database before its own sign-off. The two
# sign-off phases run one after the other: each runs the top's sign-off and
# four own checks at once, and both together ran the machine out of memory.
# Each revision's log is build/release/REVISION.log; the summary lists every
# verdict line.
set -u -o pipefail
cd "$(dirname "$0")/.."

threads=${1:-8}
out=build/release
mkdir -p $out
rm -f $out/*.done $out/*.failed $out/*.log $out/summary.txt

say() { echo "$(date -u +%H:%M:%S) $*" | tee -a $out/summary.txt; }

# wait until the base has made FLAG, or give up if the base has stopped
await() {
  while [ ! -e $out/$1.done ]; do
    if [ -e $out/base.failed ]; then
      say "profile: the base stopped before $1"
      return 1
    fi
    sleep 30
  done
}

say "base band floorplan, $threads threads"
if ! make build/band-base/2_floorplan.odb THREADS=$threads > $out/base.log 2>&1; then
  say "base band floorplan failed"
  tail -20 $out/base.log
  exit 1
fi

# the band's sign-off runs while its top is laid out
base() {
  make band-route THREADS=$threads || return 1
  touch $out/band-final.done
  make build/signoff/band-base/report.json THREADS=$threads &
  local band=$!
  make demb THREADS=$threads || return 1
  touch $out/top-floorplan.done
  make demb-route THREADS=$threads || return 1
  touch $out/top-final.done
  wait $band
  make signoff THREADS=$threads
  local status=$?
  touch $out/base-signoff.done
  return $status
}

profile() {
  make VARIANT=profile band-route THREADS=$threads || return 1
  await band-final || return 1
  make VARIANT=profile build/signoff/band-profile/report.json THREADS=$threads &
  local band=$!
  await top-floorplan || return 1
  make VARIANT=profile demb-route THREADS=$threads || return 1
  await top-final || return 1
  wait $band
  make VARIANT=profile views THREADS=$threads || return 1
  await base-signoff || return 1
  make VARIANT=profile signoff THREADS=$threads
}

say "base and profile side by side"
( base >> $out/base.log 2>&1 || { touch $out/base.failed $out/base-signoff.done; exit 1; } ) &
base_pid=$!
( profile > $out/profile.log 2>&1 || { touch $out/profile.failed; exit 1; } ) &
profile_pid=$!

status=0
wait $base_pid || status=1
say "base finished ($([ -e $out/base.failed ] && echo with failures || echo clean))"
wait $profile_pid || status=1
say "profile finished ($([ -e $out/profile.failed ] && echo with failures || echo clean))"

for revision in base profile; do
  echo "== $revision" >> $out/summary.txt
  grep -E '^SIGNOFF |^(PASS|FAIL) [a-z-]+$' $out/$revision.log >> $out/summary.txt
done
cat $out/summary.txt
exit $status
