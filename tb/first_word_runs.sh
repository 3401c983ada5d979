#!/bin/bash
set -e
if [ $# -lt 2 ]; then
  echo "usage: tb/first_word_runs.sh SIGNOFF_OUT OUT [PLUSARG...]" >&2
  echo "SIGNOFF_OUT is the --out folder of a 'signoff run ... --only bench' on this tree" >&2
  exit 2
fi
given=$(realpath "$1")/bench
out=$(realpath -m "$2")
shift 2
extra="$*"
mkdir -p "$out"

# SIGNOFF'S OWN BUILD, WITH THE MONITORS AND FIFO CHECKS BOUND IN
sed -e "s|--Mdir [^ ]*|--Mdir $out/obj|" -e "s|\$| $PWD/tb/lb_fifo_word_check.sv $PWD/tb/lb_first_word_bind.sv|" \
  "$given/build.log.cmd" > "$out/build.cmd"
bash "$out/build.cmd" > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1

# EVERY RUN OF THE BENCH
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
  > "$out/runs.txt"
export out extra
xargs -P 4 -I {} -d '\n' sh -c '
  name=$(echo "{}" | sed -e "s/+//g" -e "s/ /,/g")
  "$out/obj/bench" +verilator+seed+1 {} $extra +period_ns=8.333 > "$out/$name.log" 2>&1 || true
  echo "{}: $(grep -E "^(first word|FIGURE first_word|BENCH)" "$out/$name.log" | tail -6 | tr "\n" " ")"
' < "$out/runs.txt"

# VERDICT
# Every run must end in BENCH PASS with no BENCH FAIL from a bound check, and
# every run that carried frames must print its figure.
status=0
while read -r run; do
  name=$(echo "$run" | sed -e "s/+//g" -e "s/ /,/g")
  if ! grep -q "^BENCH PASS" "$out/$name.log"; then
    echo "FIRST WORD FAIL: $run did not pass"
    status=1
  elif grep -q "^BENCH FAIL" "$out/$name.log"; then
    echo "FIRST WORD FAIL: $run: $(grep -m 1 "^BENCH FAIL" "$out/$name.log")"
    status=1
  elif grep -Eq "^first word +[a-z_]+ +[1-9][0-9]* clear" "$out/$name.log" &&
       ! grep -q "^FIGURE first_word_cycles" "$out/$name.log"; then
    echo "FIRST WORD FAIL: $run printed no figure"
    status=1
  fi
done < "$out/runs.txt"
exit $status
