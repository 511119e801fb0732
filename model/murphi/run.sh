#!/bin/sh
# Compile and run the tile scoreboard's Murphi models (rumur), with the
# checks that must fail shown failing
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIME_LIMIT:-300}
failures=0
ran=0
only=" $* "

mkdir -p "$build" || exit 1
for tool in rumur cc timeout awk sed; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL missing tool: $tool"
    exit 1
  fi
done

# The edge rules of the pipeline model, one line per clk cycle
events() {
  awk '
    /^Rule "edge/ {
      line = ""
      if ($0 ~ /first group/) {
        match($0, /t: Tile_[0-9]+/)
        line = "depth row 0 of tile " substr($0, RSTART + 8, RLENGTH - 8)
      } else if ($0 ~ /send: true/) {
        line = "depth"
      }
      if ($0 ~ /shade: true/)  line = line (line == "" ? "" : ", ") "shade"
      if ($0 ~ /ready: true/)  line = line (line == "" ? "" : ", ") "blend_ready"
      if ($0 ~ /done: true/)   line = line (line == "" ? "" : ", ") "done"
      if ($0 ~ /toggle: true/) line = line (line == "" ? "" : ", ") "CLEAR_VALUE changes"
      printf "    cycle %2d: %s\n", cycle++, (line == "" ? "-" : line)
      next
    }
    /^Rule "/ {
      sub(/^Rule /, ""); sub(/ fired\.$/, "")
      printf "    step %2d: %s\n", ++step, $0
    }
  ' "$1"
}

# check NAME MODEL EXPECTED [SED-EDIT...]
# EXPECTED is "pass" or a piece of the message that the run must stop on
check() {
  name=$1
  model=$2
  expected=$3
  shift 3
  case "$only" in
    "  "|*" $name "*) ;;
    *) return ;;
  esac
  ran=$((ran + 1))
  source=$build/$name.m
  log=$build/$name.log

  cp "$here/$model" "$source" || { echo "FAIL $name: no model $model"; failures=$((failures + 1)); return; }
  for edit in "$@"; do
    before=$(cksum < "$source")
    sed -i "$edit" "$source"
    if [ "$(cksum < "$source")" = "$before" ]; then
      echo "FAIL $name: edit '$edit' matched nothing"
      failures=$((failures + 1))
      return
    fi
  done

  # one thread for the runs that must fail, so their traces repeat
  count=$threads
  if [ "$expected" != pass ]; then
    count=1
  fi
  if ! rumur --quiet --threads "$count" --deadlock-detection stuck \
       --colour off --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: does not build, see $build/$name.rumur.log and $name.cc.log"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  found=$(awk '/error trace for the error:/ { getline; getline; sub(/^[[:space:]]*/, ""); print; exit }
               /liveness property .* violated/ { sub(/^[[:space:]]*/, ""); print; exit }' "$log")

  if [ $status -eq 124 ]; then
    verdict=FAIL
    outcome="stopped after ${limit} s"
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
      verdict=PASS
      outcome="no error, $states states"
    else
      verdict=FAIL
      outcome="${found:-verifier exit $status}"
    fi
  else
    case "$found" in
      *"$expected"*)
        verdict=PASS
        outcome="fails as it must: $expected"
        ;;
      *)
        verdict=FAIL
        outcome="expected '$expected', got '${found:-exit $status}'"
        ;;
    esac
  fi

  printf '%s %-26s %4d s  %s\n' "$verdict" "$name" "$seconds" "$outcome"
  if [ "$expected" != pass ] && [ -n "$found" ]; then
    events "$log" > "$build/$name.events"
  fi
  if [ "$verdict" = FAIL ]; then
    failures=$((failures + 1))
  fi
}

pipeline=scoreboard_pipeline.m
messages=scoreboard_messages.m
safety='s/CHECK_PROGRESS: true;/CHECK_PROGRESS: false;/'
progress='s/CLEAR_CHANGES: true;/CLEAR_CHANGES: false;/'
mutant() { echo "s/MUTANT: 0;/MUTANT: $1;/"; }

# models
check messages                 $messages pass
check pipeline_safety          $pipeline pass "$safety"
check pipeline_progress        $pipeline pass "$progress"

# specification as written
check messages_as_written      $messages "a waiting pass that merges into stored color finds its tile held" \
  's/HOLD_FOR_WAITING_PASS: true;/HOLD_FOR_WAITING_PASS: false;/'
check pipeline_done_as_written $pipeline "a waiting pass that merges into stored color finds its tile held" \
  "$safety" 's/HOLD_FOR_WAITING_PASS: true;/HOLD_FOR_WAITING_PASS: false;/'
check pipeline_reread_as_written $pipeline "survival mask read at the edge of a write to its word" \
  "$safety" 's/WRITE_WAITS_FOR_REREAD: true;/WRITE_WAITS_FOR_REREAD: false;/'

# broken designs that the checks must catch
check messages_no_write_pending  $messages "row read before" "$(mutant 1)"
check messages_no_fresh_bits     $messages "first pass since allocation merged into stored color" "$(mutant 2)"
check messages_early_entry_free  $messages "depth group without its pass" "$(mutant 3)"
check messages_valid_after_ready $messages "deadlock" "$(mutant 4)"
check pipeline_done_ignores_hit  $pipeline "pending-pass count matches" "$safety" "$(mutant 1)"
check pipeline_no_write_pending  $pipeline "write-pending set and cleared at one edge" "$safety" "$(mutant 2)"
check pipeline_no_held_address   $pipeline "row read before it was ever written" "$safety" "$(mutant 3)"
check pipeline_entry_free_at_join $pipeline "survival mask of another group" "$safety" "$(mutant 4)"
check pipeline_late_full_flag    $pipeline "packer: group lost" "$safety" "$(mutant 5)"
check pipeline_clear_at_read     $pipeline "fresh row with the wrong clear value" "$safety" "$(mutant 6)"

if [ $ran -eq 0 ]; then
  echo "FAIL no run matches:$only"
  failures=1
fi
if [ $failures -ne 0 ]; then
  echo "MODEL FAIL ($failures)"
  exit 1
fi
echo "MODEL PASS"
