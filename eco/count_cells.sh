#!/usr/bin/env bash
# Cells that the ECO added or moved
set -uo pipefail
cd "$(dirname "$0")/.."

start=${1:-build/rtxq/6_final.odb}
revision=${2:-build/rtxq_eco/6_final.odb}
out=${3:-build/rtxq_eco/count}
cell_limit=250

fail() {
    echo "eco count: FAIL $*"
    exit 1
}

# Check the inputs and tools
command -v openroad > /dev/null || fail "openroad is not installed"
[ -f "$start" ] || fail "no start database $start"
[ -f "$revision" ] || fail "no revision database $revision"
mkdir -p "$out"

# List every cell, and every shape of the supply nets, of one database
cat > "$out/list.tcl" <<'EOF'
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set cells [open $::env(COUNT_CELLS) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $cells [list [$inst getName] [$master getName] [$master getType] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $cells
set grid [open $::env(COUNT_GRID) w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
            puts $grid [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $grid
EOF
for side in start revision; do
    db=$start
    [ "$side" = revision ] && db=$revision
    echo "eco count: listing $db"
    COUNT_DB=$db COUNT_CELLS="$out/$side.cells" COUNT_GRID="$out/$side.grid" \
        openroad -exit -no_init -threads 1 "$out/list.tcl" > "$out/$side.log" 2>&1 || fail "openroad could not list $db, see $out/$side.log"
    [ -s "$out/$side.cells" ] || fail "no cells listed from $db"
done

# Compare the two lists. Fillers are left out, since they carry no function
# and the ECO refills the rows that it opened.
python3 - "$out" "$cell_limit" <<'EOF' || exit 1
import sys

out, cell_limit = sys.argv[1], int(sys.argv[2])


def cells(side):
    listed = {}
    with open(f"{out}/{side}.cells") as handle:
        for line in handle:
            fields = line.split()
            name = fields[0].strip("{}")
            if fields[2] == "CORE_SPACER":
                continue
            listed[name] = fields[1:]
    return listed


start, revision = cells("start"), cells("revision")
added = sorted(set(revision) - set(start))
removed = sorted(set(start) - set(revision))
resized = sorted(name for name in set(start) & set(revision) if start[name][0] != revision[name][0])
moved = sorted(name for name in set(start) & set(revision) if start[name][2:5] != revision[name][2:5])
changed = set(added) | set(resized) | set(moved)

with open(f"{out}/changes.txt", "w") as handle:
    for title, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        for name in names:
            handle.write(f"{title} {name} {' '.join((revision.get(name) or start[name])[:1])}\n")
print(f"eco count: {len(added)} added, {len(moved)} moved, {len(resized)} resized, {len(removed)} removed")
print(f"eco count: {len(changed)} cells added or moved against the limit of {cell_limit}, list in {out}/changes.txt")

with open(f"{out}/start.grid") as handle:
    start_grid = sorted(handle)
with open(f"{out}/revision.grid") as handle:
    revision_grid = sorted(handle)
grid_same = start_grid == revision_grid
print(f"eco count: {len(start_grid)} supply shapes at the start, {len(revision_grid)} in the revision, "
      + ("unchanged" if grid_same else "CHANGED"))

if not start_grid:
    print("eco count: FAIL no supply shape listed")
    sys.exit(1)
if len(changed) > cell_limit or not grid_same:
    print("eco count: FAIL")
    sys.exit(1)
print("eco count: PASS")
EOF
