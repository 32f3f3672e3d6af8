#!/bin/bash
# Equivalence of a netlist with the RTL, in functional mode:
#   tools/eqcheck.sh                      the synthesized netlist, in synth/ of the build folder
#   tools/eqcheck.sh NETLIST WORKDIR      another netlist (the placed one), in WORKDIR
# The build folder is IOCU_BUILD, as make passes it, or build/.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${IOCU_BUILD:-$root/build}
netlist=${1:-$build/synth/iocu.v}
mkdir -p "${2:-$build/synth}"
work=$(realpath "${2:-$build/synth}")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
views=$(realpath "$build/views")

mkdir -p "$work/ref" "$work/net" "$work/equivalence"

# reference, without the scan outputs that only the layout drives
sources=$(ls "$root"/rtl/*_pkg.sv; ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$')
gatesyn ref --top iocu --threads 4 \
  $(for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_*.lib*; do echo --lib "$lib"; done) \
  $(for view in "$views"/fakeregfile_*_SS.lib; do echo --lib "$view"; done) \
  --remove-port scan_out --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $sources

# netlist copy with scan_out as an inner wire
perl -0pe 's/^(module iocu\s*\([^;]*?)\bscan_out,\s*/$1/m; s/^(module iocu\s*\([^;]*?),\s*scan_out\)/$1)/m; s/^(\s*)output (\[23:0\] )scan_out;/$1wire $2scan_out;/m' \
  "$netlist" > "$work/net/iocu.v.new"
mv "$work/net/iocu.v.new" "$work/net/iocu.v"

# Scan inputs of an unstitched netlist are open. scan_en is held at 0, so
# they select nothing; tie them low so that no compared pin is undriven.
perl -0pi -e 's/(SDFHx1_ASAP7_75t_[A-Z]+ [^;]*?)\.SE\(([^)]*)\)\);/index($1, ".SI(") < 0 ? "$1.SE($2),\n    .SI(1\x27b0));" : "$1.SE($2));"/ge' "$work/net/iocu.v"

# the job, with the views and the synthesis hints found from this folder
sed -e "s|'\.\./views/|'$views/|" -e "s|hints: \['stages'\]|hints: ['$(realpath "$build/synth")/stages']|" \
  "$root/tools/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
