#!/bin/bash
# Flow check of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

cores=${FLOW_CORES:-4}
slice_config=${SLICE_SIGNOFF:-signoff/xfb_slice.toml}
top_config=${TOP_SIGNOFF:-signoff/xfb.toml}
slice=build/flow/xfb_slice/results/asap7/xfb_slice/base
top=build/flow/xfb_early/results/asap7/xfb/base

echo "flow_check: slice synthesis, floorplan and global placement on $cores threads"
make --no-print-directory -f flow/flow.mk place-gp-slice FLOW_CORES="$cores"

echo "flow_check: floorplan and scan rules of the placed slice"
openroad -no_init -exit -python scripts/check_floorplan.py \
  --level xfb_slice --odb "$slice/3_3_place_gp.odb" --config flow/xfb_slice/config.mk --global-placement

echo "flow_check: the rules must fail on the faulty slice floorplan"
make --no-print-directory -f flow/flow.mk check-floorplan-bad

echo "flow_check: early sign-off of the placed slice"
signoff run "$slice_config" --early "$slice/3_3_place_gp.odb"

echo "flow_check: slice timing views from its global placement, for the top"
make --no-print-directory -f flow/flow.mk abstract-slice SLICE_ABSTRACT_SOURCE=3_3_place_gp FLOW_CORES="$cores"

echo "flow_check: top synthesis with the slice as a black box"
make --no-print-directory -f flow/flow.mk synth-top-netlist FLOW_CORES="$cores"

echo "flow_check: early sign-off of the synthesized top"
signoff run "$top_config" --early "$top/1_2_yosys.v"

echo "flow_check: done"
