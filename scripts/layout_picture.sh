#!/usr/bin/env bash
# layout_picture.sh DB.odb OUT.png [routing]: writes a DEF of the database and renders it in KLayout.
# With CONGESTION set to a global_route congestion report, its congested cells are drawn in red.
set -euo pipefail
db=$1
png=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf 'read_db %s\nwrite_def %s/layout.def\n' "$db" "$work" > "$work/def.tcl"
openroad -no_init -no_splash -exit "$work/def.tcl" > "$work/def.log"
test -s "$work/layout.def"
DEF=$work/layout.def PNG=$png ROUTING=${3:+1} klayout -zz -r "$(dirname "$0")/layout_picture.py"
test -s "$png"
