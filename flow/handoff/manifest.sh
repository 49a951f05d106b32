#!/bin/sh
# ============================================================================
# manifest.sh  List of a revision's hand-off views
# ============================================================================

set -e
root=$(pwd)

# Paths may be given from the project's root; the files are read from the
# hand-off folder, so they are made absolute first. The manifest names them
# as they were given.
absolute() {
    case $1 in
        /*) echo "$1" ;;
        *)  echo "$root/$1" ;;
    esac
}
database=$BUILD/$LEVEL/final.odb
database_path=$(absolute "$database")
signoff_path=$(absolute "$SIGNOFF_DIR")
CHECK_DIR=$(absolute "$CHECK_DIR")
cd "$(absolute "$HANDOFF_DIR")"

case $LEVEL in
    hoorn_tag)        revision="wide revision, die 270.540 x 160.650 um" ;;
    hoorn_tag_narrow) revision="narrow revision, die 243.486 x 160.650 um" ;;
    hoorn_tag_eco2)   revision="wide revision with ECO 2, die 270.540 x 160.650 um" ;;
    hoorn_tag_narrow_eco2) revision="narrow revision with ECO 2, die 243.486 x 160.650 um" ;;
    *)                revision="$LEVEL" ;;
esac

if [ "$ORIGIN" = signoff ]; then
    verdict=$(grep -Eo '"verdict": *"[A-Z]+"' "$signoff_path/report.json" | grep -Eo '[A-Z]+"$' | tr -d '"')
    parasitics="The parasitics are the sign-off run's own extraction, made from this final
database in the run whose verdict is $verdict, in
$SIGNOFF_DIR/parasitics.
The kit's extraction rules hold one corner, so the three corner files come
from one extraction and carry the same sha256."
else
    parasitics="The parasitics are the flow's own extraction, because no sign-off run
of this final database was found in
$SIGNOFF_DIR.
The same file, $FLOW_SPEF, serves the three corners."
fi

# ----------------------------------------------------------------------------
# Views and their sources
# ----------------------------------------------------------------------------

views="$LEVEL.gds|layout|copy of $BUILD/$LEVEL/final.gds
$LEVEL.lef|abstract|write_abstract_lef -bloat_occupied_layers, final database
${LEVEL}_slow.lib|timing model SS|write_timing_model, SS alone loaded, func mode
${LEVEL}_fast.lib|timing model FF|write_timing_model, FF alone loaded, func mode
${LEVEL}_typical.lib|timing model TT|write_timing_model, TT alone loaded, func mode
$LEVEL.v|netlist|write_verilog, final database, filler and tap cells left out"
for corner in SS FF TT; do
    if [ "$ORIGIN" = signoff ]; then
        source="copy of $SIGNOFF_DIR/parasitics/$corner.spef"
    else
        source="copy of $FLOW_SPEF"
    fi
    views="$views
${LEVEL}_$corner.spef|parasitics $corner|$source"
done
for mode in func shift; do
    for corner in SS FF TT; do
        views="$views
${LEVEL}_${mode}_$corner.sdc|constraints $mode $corner|write_sdc, $corner alone loaded, routed"
    done
done
for sdc in source/*.sdc; do
    mode=$(echo "$sdc" | sed 's/.*\.\([a-z]*\)\.sdc$/\1/')
    views="$views
$sdc|source of $mode mode|copy of constraints/${sdc#source/}"
done
views="$views
$LEVEL.pins.txt|pin list|scripts/pin_list.tcl, final database"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

{
    echo "Hand-off views of $LEVEL ($revision)"
    echo
    echo "Final database  $database"
    echo "sha256          $(sha256sum < "$database_path" | cut -c1-64)"
    echo "Commit          $(git -C "$root" describe --always --dirty 2>/dev/null || echo unknown)"
    echo
    echo "$parasitics"
    echo
    cat <<'NOTE'
Each timing model was written in an OpenROAD session with its corner alone
loaded, from the functional constraints read with the clock tree built, the
routed parasitics above, and no driving cell on the clock ports. Its arcs are
the top's port paths, clock tree included, so that clock-to-output counts
from the clock pin. Paths that start and end inside the top are not in the
model. The four tag_bank copies and the four fakeregfile_128x64 macros of
the miss list are macros of the top and do not appear as cells of the
model. Port paths that run into a partition pin (the partitions' scan
ports, scan_in[15:0] and scan_out[15:0]) take their arcs from the
partition's own view of the same corner. The register file has a typical
view only, read at every corner and inside the partitions' views as well,
so every figure that rests on it is an estimate.

The clock_tree_path arcs of the models are not the insertion delay of the
block. write_timing_model picks the earliest and the latest register clock
pin by their arrival plus, at a partition's clock pin, the partition view's
own clock_tree_path latency, but it writes only the arrival at the pin that
it picked. When a partition pin is picked, the figure therefore stops at
that pin and leaves out the partition's tree. The figures also leave out
the 5% derates of the constraints and the clock ports' driving cell. The
insertion to use is that of the flat timing in doc/integration.rst,
section 2. The models' figures (rise, ps) are listed below.

NOTE
    printf "%-22s %-12s %10s %10s\n" Model Clock Min Max
    for lib in ${LEVEL}_slow.lib ${LEVEL}_fast.lib ${LEVEL}_typical.lib; do
        awk -v model="$lib" '
            /^ *pin\("/ { pin = $0; sub(/^ *pin\("/, "", pin); sub(/".*/, "", pin) }
            /timing_type : min_clock_tree_path/ { kind = "min" }
            /timing_type : max_clock_tree_path/ { kind = "max" }
            /cell_rise/ && kind != "" { rising = kind; kind = "" }
            /values/ && rising != "" {
                value = $0; gsub(/[^0-9.-]/, "", value)
                found[pin, rising] = value; pins[pin] = 1; rising = ""
            }
            END {
                for (pin in pins) {
                    low = found[pin, "min"]; high = found[pin, "max"]
                    printf "%-22s %-12s %10.1f %10.1f%s\n", model, pin, low, high,
                        (high + 0 < low + 0) ? "  max below min" : ""
                }
            }' "$lib" | sort -k2,2 -s
    done
    echo
    cat <<'NOTE'
The constraint files LEVEL_MODE_CORNER.sdc are those to use. Each was
written by write_sdc in an OpenROAD session with its corner alone loaded,
the constraints of its mode read as sign-off reads them (clock drivers
included) with the clock tree built, and the routed parasitics above. Each
port budget carries the -reference_pin that the flow's at_mean_arrival
chose, the clock pin of the register nearest the mean clock arrival at
that corner, so the files time this netlist and not the timing models.
Times are in ps and loads in fF, the units of the kit's Liberty files,
which the files do not state. The files under source/ are the flow's own
constraints, kept for their comments. They source the sign-off command's
sdc.tcl and cannot be read without it.

In shift mode the kit's ICG views pass no rising edge in OpenSTA while the
test enable is held at 1, so the registers behind the clock gates have no
clock in the writing session. at_mean_arrival then chooses among the other
registers, and the shift files' clk_core reference pins can differ from
those that the sign-off run chose (doc/integration.rst, section 10.2).

Each written file was read again in a fresh session with the same corner,
database and parasitics, in which nothing of the sign-off command was
loaded. The worst difference of any port's setup or hold slack from the
writing session is given below. The check fails above 1 ps.

NOTE
    for mode in func shift; do
        for corner in SS FF TT; do
            result=$CHECK_DIR/${LEVEL}_${mode}_$corner.reread
            if [ ! -f "$result" ]; then
                echo "manifest: no read-back check of ${LEVEL}_${mode}_$corner.sdc" >&2
                exit 1
            fi
            cat "$result"
        done
    done
    echo
    printf "%-28s %-24s %-64s  %s\n" File View sha256 Source
    echo "$views" | while IFS='|' read -r file view source; do
        if [ ! -f "$file" ]; then
            echo "manifest: $file was not written" >&2
            exit 1
        fi
        printf "%-28s %-24s %-64s  %s\n" "$file" "$view" "$(sha256sum < "$file" | cut -c1-64)" "$source"
    done
} > MANIFEST.txt.partial
mv MANIFEST.txt.partial MANIFEST.txt
echo "manifest: $(echo "$views" | wc -l) views listed in $HANDOFF_DIR/MANIFEST.txt"
