#!/bin/bash
# Rounds of scratch routing on a routed database whose changed nets have no wires
#
#   ROUTE_LEFS="..." flow/route_rounds.sh IN.odb OUT.odb WORK_FOLDER
#
# A round lists the signal nets without wires (flow/eco_route.tcl), routes them
# with every other wire held (flow/route_held.py), adds their wires to the
# database (flow/splice_routes.py) and runs the router's checker around them
# (flow/route_check.py). Nets named in a marker between two objects, the held
# neighbour too, lose their wires and make the next round. OUT.odb is written
# only when a round's check passes; after ROUTE_ROUNDS rounds (4 unless set)
# with markers left, the script fails and leaves the last round's database and
# markers in WORK_FOLDER.

set -o errexit -o pipefail -o nounset

input=$1
output=$2
work=$3
rounds=${ROUTE_ROUNDS:-4}
threads=${ROUTE_THREADS:-8}
mkdir -p "$work"
rm -f "$work"/round*

current=$input
for ((round = 0; round < rounds; round++)); do
  stem=$work/round$round
  echo "== Round $round on $current"
  BACKEND_INPUT=$current ECO_NETS=$stem.todo ECO_DEF=$stem.def \
    openroad -exit -no_init flow/eco_route.tcl 2>&1 | tee $stem.list.log
  if ! grep -q '[^[:space:]]' $stem.todo; then
    if [ $round -eq 0 ]; then
      cp "$current" "$output"
      echo "ROUNDS PASS: no net to route"
      exit 0
    fi
    echo "ROUNDS FAIL: round $round has no net to route, though the last check failed"
    exit 1
  fi
  ROUTE_LAYERS=${ROUTE_LAYERS:-M2-M7} ROUTE_THREADS=$threads \
    /usr/bin/time -v -o $stem.route.time openroad -python -exit -threads $threads flow/route_held.py \
    $stem.def $stem.todo $stem.routes.def 2>&1 | tee $stem.route.log
  grep -q '^ROUTE PASS' $stem.route.log
  openroad -python -exit flow/splice_routes.py "$current" $stem.routes.def $stem.odb 2>&1 | tee $stem.splice.log
  grep -q '^SPLICE PASS' $stem.splice.log
  # The check exits 1 on markers between two objects, which go to the next
  # round, and with any other non-zero status when it could not check.
  status=0
  /usr/bin/time -v -o $stem.check.time openroad -python -exit -threads $threads flow/route_check.py \
    $stem.odb $stem.todo $stem.check 2>&1 | tee $stem.check.log || status=$?
  if [ $status -eq 0 ] && grep -q '^ROUTE CHECK PASS' $stem.check.log; then
    cp $stem.odb "$output"
    echo "ROUNDS PASS: round $round checked clean"
    exit 0
  fi
  if [ $status -ne 1 ] || ! grep -q '^ROUTE CHECK FAIL: [1-9][0-9]* markers between two objects' $stem.check.log; then
    echo "ROUNDS FAIL: the route check of round $round did not finish (status $status), $stem.check.log"
    exit 1
  fi
  if [ ! -s $stem.check.nets ]; then
    echo "ROUNDS FAIL: markers in round $round name no signal net to route again, $stem.check.rpt"
    exit 1
  fi
  # The nets in markers lose their wires for the next round.
  CLEAR_DB=$stem.odb CLEAR_NETS=$stem.check.nets CLEAR_OUT=$stem.cleared.odb \
    openroad -exit -no_init flow/clear_wires.tcl 2>&1 | tee $stem.clear.log
  current=$stem.cleared.odb
done
echo "ROUNDS FAIL: markers left after $rounds rounds, $work/round$((rounds - 1)).check.rpt"
exit 1
