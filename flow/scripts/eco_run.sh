#!/bin/sh
# Run the ECO stage (the command given) until it ends with a status other
# than 3. eco.tcl ends with 3 when the router stopped on a pin without an
# access point and the level allows another attempt: the next attempt
# starts again from the routed database in a fresh session, with that pin's
# net rerouted as well. The number of attempts is eco.tcl's to bound
set -u
attempt=1
while :; do
  ECO_ATTEMPT=$attempt "$@"
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  echo "eco_run: attempt $attempt stopped on a pin without an access point; attempt $((attempt + 1)) follows"
  attempt=$((attempt + 1))
  if [ $attempt -gt 10 ]; then
    echo "eco_run: more than 10 attempts, stopping" >&2
    exit 1
  fi
done
