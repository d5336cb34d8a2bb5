#!/usr/bin/env bash
# Inputs of the routed run that make signoff starts from
#
# Prints one line per input: a SHA-256 of each committed file that the flow
# reads up to the routed and filled database (the Makefile without its
# comment lines), of the kit and flow files it reads, and of the tools'
# version lines. make signoff keeps build/flow/routed when the list equals
# the one written beside it, and routes afresh when any line differs, so
# that a stage is redone when the content of its inputs changes, not their
# dates. The files listed below as read only after routing (ECO rounds,
# views, checks and pictures) are left out, so that a change to them alone
# does not route the design again.

set -euo pipefail

flow_home=${FLOW_HOME:?FLOW_HOME is not set}
pdk_root=${PDK_ROOT:?PDK_ROOT is not set}
rtl=${1:-rtl}

# Read only on a routed database or by the checks, never by the flow up to
# 6_1_fill.odb. Each name is checked against the flow's settings and scripts
# below, so that a file listed here by mistake stops the list.
after_routing=(
    eco.tcl eco_repair.tcl eco_check.tcl eco_rounds.sh spef_filter.py
    views.tcl views_abstract.tcl views_check.py views_derate.py views_fill.tcl views_gds.py views_lef.py
    views_liberty.py views_pin_access.tcl views_sdc.tcl
    model_compare.py model_compare.tcl trunk_report.tcl clock_skew.tcl
    design_map.tcl design_picture.py layout_picture.py picture.py channel_report.tcl ci_check.tcl
    groute.tcl report_timing.tcl
)

files=(flow/grade/* constraints/* "$rtl"/*.v)
for file in flow/venosa_nta/*; do
    skip=0
    for name in "${after_routing[@]}"; do
        [[ ${file##*/} == "$name" ]] && skip=1
    done
    ((skip)) || files+=("$file")
done

for name in "${after_routing[@]}"; do
    [[ -e flow/venosa_nta/$name ]] || { echo "routed inputs: flow/venosa_nta/$name does not exist" >&2; exit 1; }
    readers=$(grep -l -F -w "$name" "${files[@]}" | grep -v -x -F -e "$0" || true)
    if [[ -n $readers ]]; then
        echo "routed inputs: $name is read by the flow up to routing, in: $(tr '\n' ' ' <<< "$readers")" >&2
        exit 1
    fi
done

# the Makefile without its comment lines, which change no step
echo "$(grep -v '^[[:space:]]*#' Makefile | sha256sum | cut -d ' ' -f 1)  Makefile without comments"
sha256sum "${files[@]}"
find "$flow_home/Makefile" "$flow_home/scripts" "$flow_home/platforms/sky130hd" -type f -print0 | sort -z | xargs -0 sha256sum
kit=$pdk_root/sky130A/libs.ref
sha256sum "$kit"/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{ss_100C_1v60,ff_n40C_1v95,tt_025C_1v80}.lib \
    "$kit"/sky130_sram_macros/{lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib,lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef,gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds}
echo "openroad $(openroad -version 2>&1 | head -n 1)"
echo "yosys $(yosys -V 2>&1 | head -n 1)"
echo "klayout $(klayout -v 2>&1 | head -n 1)"
