#!/usr/bin/env bash
# Runs an ECO stage's session up to three times: a session whose router stops on a pin without
# an access point lists that pin's net in ECO_EXTRA_NETS and fails (flow/scripts/eco_route.tcl);
# the next makes the same edits and reroutes the listed nets too. Any other failure ends it.
# usage: ECO_EXTRA_NETS=FILE flow/scripts/eco_attempts.sh COMMAND...
set -euo pipefail
: "${ECO_EXTRA_NETS:?name the file of nets to reroute}"
rm -f "$ECO_EXTRA_NETS"
for attempt in 1 2 3; do
  listed=$( { cat "$ECO_EXTRA_NETS" 2> /dev/null || true; } | wc -l)
  if "$@"; then
    exit 0
  fi
  now=$( { cat "$ECO_EXTRA_NETS" 2> /dev/null || true; } | wc -l)
  if (( now <= listed )); then
    echo "eco_attempts: session $attempt failed, and not on a pin without an access point"
    exit 1
  fi
  echo "eco_attempts: session $attempt stopped on a pin without an access point; $now nets listed for rerouting"
done
echo "eco_attempts: three sessions stopped on pins without access points"
exit 1
