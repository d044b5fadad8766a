#!/bin/bash
# Detailed route of the routed ECO, run again while the router stops on a
# pin without an access point
#
# flow/eco_route.tcl routes the changed nets in detail. When the router
# stops with DRT-1231 on a pin of a net that the ECO kept, the pin goes into
# the pins file, and the next attempt routes that pin's net again too. The
# stage fails when an attempt fails for another reason, names no new pin, or
# the attempts run out. The pins that earlier runs named
# (flow/eco_pins.txt) are in the list from the first attempt.
# The router's checker (flow/eco_check.tcl) first lists the violations on
# the database, whose nets the route takes up as well.
# Usage: DESIGN_DIR=... THREADS=... OPENROAD=... flow/eco_route.sh
set -u
attempts=4
pins_file=$DESIGN_DIR/6_eco_pins.txt
# The pins that earlier runs named start the list (flow/eco_pins.txt).
grep -v '^#' "$(dirname "$0")/eco_pins.txt" > "$pins_file"
check_file=$DESIGN_DIR/reports/eco_check_before.rpt
rm -f "$check_file"
echo "eco_route.sh: the router's checker, log in $DESIGN_DIR/6_eco_check.log"
if ! CHECK_FILE=$check_file "$OPENROAD" -exit -no_init -no_splash -threads "$THREADS" \
     "$(dirname "$0")/eco_check.tcl" > "$DESIGN_DIR/6_eco_check.log" 2>&1; then
  tail -n 20 "$DESIGN_DIR/6_eco_check.log"
  echo "eco_route.sh: the router's checker failed"
  exit 1
fi
echo "eco_route.sh: $(grep -c '^violation type:' "$check_file") violations before the route"
for attempt in $(seq 1 $attempts); do
  log=$DESIGN_DIR/6_eco_attempt$attempt.log
  echo "eco_route.sh: attempt $attempt, log in $log"
  if ECO_PINS_FILE=$pins_file "$OPENROAD" -exit -no_init -no_splash -threads "$THREADS" \
       "$(dirname "$0")/eco_route.tcl" > "$log" 2>&1; then
    grep '^eco_route' "$log"
    exit 0
  fi
  new_pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | sort -u \
    | grep -vxF -f "$pins_file")
  if [ -z "$new_pins" ]; then
    tail -n 20 "$log"
    echo "eco_route.sh: attempt $attempt failed and names no new pin without an access point"
    exit 1
  fi
  echo "$new_pins" >> "$pins_file"
  echo "eco_route.sh: attempt $attempt stopped on $(echo "$new_pins" | wc -l) pins without an access point:"
  echo "$new_pins"
done
echo "eco_route.sh: no attempt of $attempts finished"
exit 1
