source $::env(FLOW)/lib/kit.tcl
source $::env(FLOW)/lib/common.tcl
source $::env(FLOW)/$::env(LEVEL)/setup.tcl

set step $::env(FINISH_STEP)
if {$step == "final"} {
    set_thread_count $::env(NUM_THREADS)
    read_db $::env(BUILD)/9_eco.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # plain fill only, since the kit's decap cells break M1.b beside routed wires
    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fillers
    check_placement -verbose
    global_connect
    check_supplies

    write_db $::env(BUILD)/final.odb
    write_def $::env(BUILD)/final.def
    write_verilog -remove_cells $fillers $::env(BUILD)/final.v
    report_rule_cells $::env(BUILD)/reports/rule_cells.txt
    report_bands $::env(BUILD)/reports/bands.txt

    # the reserved bands, from the floorplan's Metal5 blockages
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == "Metal5"} {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # the kit's cells and srams, and the gds of each hardened block
    set lefs [kit_lefs $macros]
    set layouts [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    foreach macro $macros {
        lappend layouts $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$macro.gds
    }
    set blocks {}
    foreach view [abstract_views slow] {
        if {[string match *.lef $view]} {
            lappend lefs $view
            lappend blocks [file dirname $view]/final.gds
        }
    }

    # klayout's Python streams the DEF; the kit's map puts pins on both the drawing and the pin datatype
    # and their names on the text datatype, as the decks read them
    set stream {
import json
import sys
import klayout.db as db

def_file, gds_file, map_file, top, settings = sys.argv[1:6]
settings = json.loads(settings)
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = settings["lefs"]
config.read_lef_with_def = True
libraries = []
for path in settings["layouts"]:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)

# a hardened block's own copies of the kit's cells are skipped, so each cell is held once
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in settings["blocks"]:
    layout.read(path, merge)
cell = layout.cell(top)
if cell is None or cell.bbox().empty():
    sys.exit(f"stream: no cell {top} with shapes")
ghosts = [layout.cell(index).name for index in cell.called_cells() if layout.cell(index).is_ghost_cell()]
if ghosts:
    sys.exit(f"stream: {len(ghosts)} cells without layout, such as {ghosts[:5]}")

# no Metal5, Via4 or TopVia1 of this level inside a band
bands = db.Region()
for box in settings["bands"]:
    bands.insert(db.Box(*box))
scale = layout.dbu * settings["dbu"]
bands = bands.transformed(db.ICplxTrans(1 / scale))
found = 0
for number in (67, 66, 125):
    index = layout.find_layer(number, 0)
    if index is not None:
        found += (db.Region(cell.begin_shapes_rec(index)) & bands).count()
if found:
    sys.exit(f"stream: {found} Metal5, Via4 or TopVia1 shapes in the reserved bands")
layout.write(gds_file)
print(f"stream: {gds_file}, {cell.child_instances()} instances, bands clear")
}
    set quoted {}
    foreach {key files} [list lefs $lefs layouts $layouts blocks $blocks] {
        lappend quoted "\"$key\": \[[join [lmap file $files {string cat \" $file \"}] {, }]\]"
    }
    set boxes [join [lmap band $bands {string cat \[ [join $band {, }] \]}] {, }]
    set settings "{[join $quoted {, }], \"bands\": \[$boxes\], \"dbu\": $dbu}"
    puts [exec $::env(PYTHON_EXE) - $::env(BUILD)/final.def $::env(BUILD)/final.gds \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map $design $settings << $stream 2>@1]
} else {
    # one corner in the session, so each view carries only its own delays
    set corner $::env(CORNER)
    read_db $::env(BUILD)/final.odb
    read_views $corner 0
    set ::clock_tree_built 1
    set ::timing_view 1
    read_constraints

    # the kit's nominal rules, with the capacitance spread that sign-off gives them
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $::env(BUILD)/extracted_views_$corner.spef
    write_spef $nominal
    set in [open $nominal]
    set text [read $in]
    close $in
    file delete $nominal
    set spef $::env(BUILD)/${design}_$corner.spef
    set out [open $spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 typ 1 fast 0.88} $corner] PF"]
    close $out
    read_spef $spef

    # the model's clock arcs carry the tree's latency, without a source latency
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(BUILD)/${design}_$corner.lib
    if {$corner == "slow"} {
        write_block_lef $::env(BUILD)/$design.lef $::env(BUILD)/final.odb
    }
    report_worst_slack -max
    report_worst_slack -min
}
