#!/bin/bash
# Runs the routed ECO up to three times: eco_tries.sh RELEASE_FILE LOG COMMAND...
# When detailed routing stops on a pin that it finds without access point
# (DRT-1231), the pin is added to RELEASE_FILE, and in the next try the net
# on that pin loses its wire as well and is routed again along its guides
# (flow/eco_route.tcl). When detailed routing ends with violations, the nets
# of its report are added as "net NAME" lines and routed again in the next
# try (run r20c: four M2 shorts between new port nets and held wires). A try
# that stops for any other reason, on a pin already released or with
# violations only on nets already released, ends the stage with a failure. RELEASE_FILE stays in the
# build, so a later ECO in the same build starts with the pins found before.
release=$1
log=$2
shift 2
touch "$release"
for try in 1 2 3; do
  "$@" && exit 0
  # Violations left by detailed routing: each net of the report that is
  # not yet released goes into RELEASE_FILE as "net NAME" (a held net then
  # loses its wire and is routed again; a changed net was routed anyway).
  report=$(grep -o 'detailed routing left [0-9]* violations ([^)]*)' "$log" | tail -n 1 | sed 's/.*(\(.*\))/\1/')
  if [ -n "$report" ]; then
    if [ ! -s "$report" ]; then
      echo "eco: try $try left violations, but its report $report can't be read"
      exit 1
    fi
    added=0
    for net in $(grep -o 'net:[^ ]*' "$report" | sed 's/^net://' | sort -u); do
      if ! grep -qxF "net $net" "$release"; then
        echo "net $net" >> "$release"
        added=$((added + 1))
      fi
    done
    if [ $added -eq 0 ]; then
      echo "eco: try $try left violations on nets already released"
      exit 1
    fi
    echo "eco: try $try left violations; $added nets of its report are routed again in the next try"
    continue
  fi
  pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | tail -n 1 | awk '{print $3}')
  if [ -z "$pin" ]; then
    echo "eco: try $try failed, not on a pin without access point nor with violations left"
    exit 1
  fi
  if grep -qxF "$pin" "$release"; then
    echo "eco: try $try stopped again on $pin, which was already released"
    exit 1
  fi
  echo "$pin" >> "$release"
  echo "eco: try $try stopped on $pin without access point; its net is routed again in the next try"
done
echo "eco: three tries failed"
exit 1
