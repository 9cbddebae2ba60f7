# A copy of a finished run in which the idle run carries the workload's trace. power_ratio must fail on the ratio only.
set -e
source=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy"
for run in idle workload; do
  cp -p "$source/${run}_window.log" "$source/${run}_trace.log" "$source/${run}.vcd" "$source/${run}_power.log" "$copy/"
done
cp -p "$source/analysis.sum" "$copy/"

cp "$source/workload.vcd" "$copy/idle.vcd"
rm "$copy/idle_power.log"
