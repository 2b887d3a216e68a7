#!/usr/bin/env bash
# usage: break_scan_chain.sh STAGE BREAK_CHAIN_OPTIONS, run from the project root
set -euo pipefail

stage=$1
shift
build=build/camera_bridge
folder=$build/scan/fault

mkdir -p $folder
python3 scripts/scan_chains.py $build/$stage.def --out $folder/chains.txt --taps $folder/scan_taps.svh > /dev/null
python3 tests/scan/break_chain.py $build/$stage.v $folder/chains.txt $build/$stage.v "$@"
