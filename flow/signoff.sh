#!/usr/bin/env bash
set -u
MAKE=${MAKE:-make}
checks_only=0
case "${1:-}" in
  "") ;;
  --checks) checks_only=1 ;;
  *) echo "usage: flow/signoff.sh [--checks]"; exit 2 ;;
esac

labels=()
verdicts=()
status=0

step() {
  local label=$1
  local start=$SECONDS
  shift
  echo "=== $label: make $*"
  if "$MAKE" --no-print-directory "$@"; then
    verdicts+=("pass, $((SECONDS - start)) s")
  else
    verdicts+=("FAIL (exit $?), $((SECONDS - start)) s")
    status=1
  fi
  labels+=("$label")
}

build_step() {
  if [ "$checks_only" -eq 0 ]; then
    step "$@"
  fi
}

not_run() {
  labels+=("$1")
  verdicts+=("not run: $2")
  status=1
}

# tile
build_step "sign-off ssbic_tile" signoff-tile
step "check-tile: Vt mix, broadcast fanout, scan shift" check-tile

# top
build_step "sign-off ssbic" signoff-top
step "check-floorplan-top: placed top" check-floorplan-top
step "check-top: Vt mix, broadcast fanout, scan shift" check-top
step "flat-timing: both levels, both corners" flat-timing
build_step "views of the tile and the top" tile-views top-views
step "check-views: tile and top against flat timing" check-views

# ECO'd top
# Its sign-off and views wait for a finished ECO build, because a failed
# edit session would otherwise run again for each of them.
eco=0
if [ "$checks_only" -eq 0 ]; then
  step "ECO build" eco
  case "${verdicts[-1]}" in
    pass*) ;;
    *) eco=1 ;;
  esac
fi
if [ "$eco" -eq 0 ]; then
  build_step "sign-off ssbic_eco" signoff-eco
  build_step "views of the ECO'd top" eco-views
  step "check-top-eco: Vt mix, broadcast fanout, scan shift" check-top-eco
  step "flat-timing-eco: both levels, both corners" flat-timing-eco
  step "check-views-eco: ECO'd top against flat timing" check-views-eco
else
  for label in "sign-off ssbic_eco" "views of the ECO'd top" "check-top-eco" "flat-timing-eco" "check-views-eco"; do
    not_run "$label" "the ECO build failed"
  done
fi

# RTL
step "reset-x: four-state reset" reset-x
step "reset-x-eco: four-state reset, ECO'd RTL" reset-x-eco
step "tap-delay: tap update delay" tap-delay

echo
echo "signoff: verdicts of this build"
for index in "${!labels[@]}"; do
  printf '  %-56s %s\n' "${labels[$index]}" "${verdicts[$index]}"
done
if [ "$status" -eq 0 ]; then
  echo "signoff: every step passed"
else
  echo "signoff: a step failed or did not run"
fi
exit "$status"
