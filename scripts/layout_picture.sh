#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

db=${1:-build/vdec_chip/4_groute.odb}
png=${2:-runs/layout.png}
boxes=build/picture/$(basename "$db" .odb).boxes
mkdir -p build/picture

PICTURE_DB=$db PICTURE_BOXES=$boxes PICTURE_NETS=${3:-} openroad -no_init -exit scripts/layout_picture.tcl > build/picture/boxes.log 2>&1
klayout -zz -rd boxes_path="$boxes" -rd png_path="$png" -rd width=1200 -rd height=640 -r scripts/layout_picture.py
test -s "$png"
