# ==============================================================
# layout_read.tcl
# Kit LEF and one layout database
# ==============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set layout   $::env(LAYOUT)

if {![file exists $layout]} {
    puts "layout: $layout not found"
    exit 1
}

# A DEF needs the kit's LEF, a database carries its own.
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $layout
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
