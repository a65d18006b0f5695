#!/bin/bash
# Runs the routed ECO up to three times: eco_tries.sh RELEASE_FILE LOG COMMAND...
# When detailed routing stops on a pin that it finds without access point
# (DRT-1231), the pin is added to RELEASE_FILE, and in the next try the net
# on that pin loses its wire as well and is routed again along its guides
# (flow/eco_route.tcl). A try that stops for any other reason, or on a pin
# already released, ends the stage with a failure. RELEASE_FILE stays in the
# build, so a later ECO in the same build starts with the pins found before.
release=$1
log=$2
shift 2
touch "$release"
for try in 1 2 3; do
  "$@" && exit 0
  pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | tail -n 1 | awk '{print $3}')
  if [ -z "$pin" ]; then
    echo "eco: try $try failed, not on a pin without access point"
    exit 1
  fi
  if grep -qxF "$pin" "$release"; then
    echo "eco: try $try stopped again on $pin, which was already released"
    exit 1
  fi
  echo "$pin" >> "$release"
  echo "eco: try $try stopped on $pin without access point; its net is routed again in the next try"
done
echo "eco: three tries stopped on pins without access point"
exit 1
