#!/usr/bin/env bash
# Equivalence of a level's netlist against its RTL
set -euo pipefail

level=${LEVEL:-apus_probe}
netlist=${1:-build/$level/synth/$level.v}
scan=${SCAN:-0}
stages=${STAGES:-build/$level/synth/stages}
root=$(pwd -P)

# Work in the real folder, since the checker refuses a path through a link
work=$(realpath -m build)/eqcheck/$level
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence of $netlist in $work"

# Collect the level's sources from its design file, the top's with the partition as a box
boxes=()
clocks="'clk'"
design=designs/apus_probe.json
if [[ $level == apus_edm ]]; then
  boxes=(--blackbox apus_probe)
  clocks="'clk', 'clk_rp'"
  design=${DESIGN_JSON:-design.json}
fi
python3 -c '
import json, os, sys
level, design = sys.argv[1:]
for name in json.load(open(design))["files"]:
    if not os.path.exists(name):
        sys.exit(f"missing source {name}")
    if level == "apus_probe" or "rtl/probe/" not in name or name.endswith("/apus_probe.sv"):
        print(name)' "$level" "$design" > "$work/in/sources.txt"
mapfile -t sources < "$work/in/sources.txt"

# Unpack the slow corner libraries that the netlist may use, flops of every Vt included
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/in/lib"
libs=()
for lib in "$lib_dir"/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_SS_nldm_220123.lib \
           "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib.gz \
           "$lib_dir"/fakeram_256x128.lib; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gunzip -c "$lib" > "$work/in/lib/$name"
  else
    cp "$lib" "$work/in/lib/$name"
  fi
  libs+=("'in/lib/$name'")
done

# Write the reference, without the scan outputs once scan is stitched
remove=()
if [[ $scan == 1 ]]; then
  remove=(--remove-port scan_out)
fi
echo "writing the reference from ${#sources[@]} files"
gatesyn ref --top "$level" \
  --lib "$work/in/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" --lib "$work/in/lib/fakeram_256x128.lib" \
  "${boxes[@]}" "${remove[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Copy the netlist without physical-only cells, and without the scan outputs once scan is stitched
python3 - "$netlist" "$work/in/netlist.v" "$scan" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n", "", text, flags=re.M)
if sys.argv[3] == "1":
    head, body = text.split(";", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    text = head + ";" + body
open(sys.argv[2], "w").write(text)
PY
if [[ -d $stages ]]; then
  cp -r "$stages" "$work/in/stages"
fi

# Fill in the job
lib_list=$(IFS=,; echo "${libs[*]}")
sed -e "s|@LIBS@|$lib_list|" -e "s|@TOP@|$level|g" -e "s|@CLOCKS@|$clocks|" "$root/tools/equiv_job.yaml" > "$work/job.yaml"
# Leave glitches and crossings unchecked between the two clocks of the top
if [[ $level == apus_edm ]]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
if [[ $scan == 1 ]]; then
  echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi
if [[ ! -d $work/in/stages ]]; then
  sed -i '/^hints:/d' "$work/job.yaml"
fi
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  echo "the reference holds x or open cases, so an x of the RTL may take any value"
  sed -i 's/^golden_x: free/golden_x: dont_care/' "$work/job.yaml"
fi

# Prove
echo "proving"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalent" ;;
  1) echo "NOT equivalent, see $work/equiv.log" ;;
  *) echo "no verdict (exit $status), see $work/equiv.log" ;;
esac
exit $status
