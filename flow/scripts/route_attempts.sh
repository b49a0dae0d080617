#!/bin/bash
# Run a stage that routes, again in a new process while it asks for it
#
# Usage: route_attempts.sh LOG COMMAND...
# The stage exits with status 75 when its route stopped on a pin without an
# access point (see flow/scripts/route_retry.tcl); the next attempt then
# starts, with ROUTE_ATTEMPT counting up to 4. Any other status ends the
# stage with that status. All attempts write to LOG, and the stopped pins
# are listed in LOG.stopped_pins (ROUTE_STOPPED_PINS), emptied first.
set -o pipefail
log=$1
shift
: >"$log"
export ROUTE_STOPPED_PINS=$log.stopped_pins
: >"$ROUTE_STOPPED_PINS"
for attempt in 1 2 3 4; do
  echo "route_attempts.sh: attempt $attempt" | tee -a "$log"
  status=0
  ROUTE_ATTEMPT=$attempt "$@" 2>&1 | tee -a "$log" || status=$?
  if [ "$status" -ne 75 ]; then
    exit "$status"
  fi
done
echo "route_attempts.sh: the fourth attempt asked for a fifth" | tee -a "$log"
exit 1
