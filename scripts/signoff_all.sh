#!/bin/bash
# make signoff: both levels from their sources to GDS, the kit's late update
# by ECO on those frozen levels, the sign-off command on the four
# configurations and the project's own checks on the frozen and the ECO
# netlists. Parts that don't wait for each other run side by side:
#
#   partition to GDS
#   then  top to GDS  |  partition sign-off  |  partition ECO, its views,
#                                               then its sign-off
#   then  top sign-off, once the partition's has ended  |  own checks,
#         frozen  |  top ECO, then its sign-off (once the partition ECO's
#         has ended) and the own checks, ECO
#
# Every part runs even when another fails, and the exit status is 1 if any
# failed. Each part's output is in build/logs/signoff_all/PART.log, and the
# lines below say when each ended and how. SIGNOFF_FLAGS are given to every
# sign-off run (--record by default; --release for a release), and
# SIGNOFF_CORES caps the cores of each.
set -u
make=${MAKE:-make}
flags=${SIGNOFF_FLAGS---record}
cores=${SIGNOFF_CORES:-5}
logs=build/logs/signoff_all
mkdir -p "$logs"
rm -f "$logs"/*.status

# run PART COMMAND...: runs one part, logs it and leaves its exit status
run() {
  local part=$1
  shift
  echo "$(date -u +%H:%M:%S) start $part"
  "$@" > "$logs/$part.log" 2>&1
  local status=$?
  echo "$status" > "$logs/$part.status"
  echo "$(date -u +%H:%M:%S) end   $part: $([ $status = 0 ] && echo passed || echo "FAILED (exit $status)")"
  return $status
}

# after PART: waits until that part has ended (its status file exists)
after() {
  while [ ! -f "$logs/$1.status" ]; do
    sleep 20
  done
}

signoff_run() {
  signoff run "signoff/$1.toml" --out "build/signoff/$1" -j "$cores" $flags
}

frozen_checks() {
  local status=0
  $make -k check-reset flat-timing level-figures || status=1
  $make -k DFT_CHAN_ODB=build/chan/final.odb DFT_TOP_ODB=build/top/final.odb \
    scan-flush-chan scan-flush-top xcheck-netlist || status=1
  return $status
}

# the same checks on the ECO's databases, with the update's cell views, and
# the banned cells' check
eco_checks() {
  local status=0
  $make check-banned || status=1
  $make -k CHECKS=build/checks_eco FLAT_CHAN=build/chan_eco FLAT_TOP=build/top_eco \
    FLAT_CELL_LIB=build/kit_update/sg13g2_stdcell_CORNER.lib flat-timing || status=1
  $make -k CHECKS=build/checks_eco FIGURES_CHAN=build/chan_eco FIGURES_TOP=build/top_eco \
    FIGURES_CHAN_FROZEN=build/chan FIGURES_TOP_FROZEN=build/top level-figures || status=1
  $make -k DFT=build/dft_eco DFT_CHAN_ODB=build/chan_eco/final.odb DFT_TOP_ODB=build/top_eco/final.odb \
    scan-flush-chan scan-flush-top xcheck-netlist || status=1
  return $status
}

# the rest, once the partition has reached its GDS
rest() {
  run top $make gds-top &
  top=$!
  run chan_signoff signoff_run rlt_chan &
  run chan_eco $make update-gds-chan update-views-chan &
  chan_eco=$!
  wait $chan_eco
  if [ "$(cat "$logs/chan_eco.status")" = 0 ]; then
    run chan_eco_signoff signoff_run rlt_chan_eco &
  else
    echo 1 > "$logs/chan_eco_signoff.status"
  fi
  wait $top

  # A top's sign-off reads its partition's report (build/signoff/rlt_chan*/
  # report.json) for the partition's decks and its 'levels' check, and a
  # sign-off run empties its folder when it starts, so each top waits for
  # its partition's run to end.
  (after chan_signoff; run top_signoff signoff_run rlt_top) &
  run frozen_checks frozen_checks &
  run top_eco $make update-gds-top
  if [ "$(cat "$logs/top_eco.status")" = 0 ]; then
    (after chan_eco_signoff; run top_eco_signoff signoff_run rlt_top_eco) &
    run eco_checks eco_checks &
  fi
  wait
}

# Every other part starts from the partition's GDS, and a part started on a
# failed partition would build its stages again beside the others.
run chan $make gds-chan
if [ "$(cat "$logs/chan.status")" = 0 ]; then
  rest
fi

# the verdict lines, and the parts that failed or never ran
status=0
for part in chan top chan_signoff chan_eco chan_eco_signoff top_signoff frozen_checks top_eco top_eco_signoff eco_checks; do
  if [ ! -f "$logs/$part.status" ]; then
    echo "$part: not run, since a part that it needs failed"
    status=1
  elif [ "$(cat "$logs/$part.status")" != 0 ]; then
    echo "$part: FAILED, see $logs/$part.log"
    status=1
  fi
done
grep -h '^SIGNOFF' "$logs"/*signoff.log 2>/dev/null
exit $status
