#!/bin/sh
# ============================================================================
# equivalence.sh: prove a netlist equal to the RTL with eqcheck
# ============================================================================

# equivalence.sh WORK_DIR NETLIST STAGES_DIR
# Reads TOP, RTL_FILES, EQ_LIBS, CLOCKS, EQ_WALL_S, EQ_THREADS, GATESYN and
# EQCHECK from the environment. Only eqcheck's exit 0 passes.

set -e
work_dir=$1
netlist=$2
stages=$3
for name in TOP RTL_FILES EQ_LIBS CLOCKS EQ_WALL_S EQ_THREADS GATESYN EQCHECK; do
  eval "value=\${$name:-}"
  if [ -z "$value" ]; then
    echo "equivalence.sh: $name is not set" >&2
    exit 2
  fi
done
for file in "$netlist" $RTL_FILES $EQ_LIBS; do
  [ -f "$file" ] || { echo "equivalence.sh: $file is missing" >&2; exit 2; }
done
[ -d "$stages" ] || { echo "equivalence.sh: $stages is missing" >&2; exit 2; }

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
rm -rf "$work_dir/in" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir "$work_dir/in"

# reference, without the scan outputs
lib_words=""
for lib in $EQ_LIBS; do
  lib_words="$lib_words --lib $lib"
done
$GATESYN ref --top "$TOP" $lib_words --remove-port scan_out \
  --findings "$work_dir/in/findings.txt" -o "$work_dir/in/ref.v" $RTL_FILES \
  > "$work_dir/ref.log" 2>&1 || { tail -20 "$work_dir/ref.log"; exit 1; }

# Where the RTL leaves values open (x, unique case), any value of the netlist
# may stand there, so the job takes dont_care and says which ones.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case|z)[[:space:]]' "$work_dir/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case|z)[[:space:]]' "$work_dir/in/findings.txt" | head -5
fi

# netlist, without the scan outputs
python3 "$(dirname "$0")/drop_outputs.py" --top "$TOP" "$netlist" "$work_dir/in/net.v" scan_out
cp -r "$stages" "$work_dir/in/stages"

libs=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done)
clocks=$(echo $CLOCKS | sed 's/ /, /g')
sed -e "s|@TOP@|$TOP|g" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|$EQ_WALL_S|" -e "s|@THREADS@|$EQ_THREADS|" \
    "$(dirname "$0")/eqcheck.yaml.in" > "$work_dir/job.yaml"

cd "$work_dir"
status=0
$EQCHECK --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'diagnosis' eqcheck.out | head -10
grep -E 'Found difference for|Verdict' eqcheck.out || true
exit $status
