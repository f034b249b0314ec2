#!/usr/bin/env tclsh
# ===========================================================================
# kit_setup.tcl : run-time technology set-up from the installed kit
# ===========================================================================

# Usage: tclsh kit_setup.tcl KIT_DIR OUT_DIR
# Every change to a kit file only removes or tightens a setting.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh kit_setup.tcl KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit_dir out_dir
set list_dir [file dirname [file normalize [info script]]]

set cell_dir $kit_dir/libs.ref/sky130_fd_sc_hd
set sram_dir $kit_dir/libs.ref/sky130_sram_macros
set srams {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc fail {message} {
    puts stderr "kit_setup: $message"
    exit 1
}

# ---------------------------------------------------------------------------
# SRAM Liberty: address and mask slew limit removed
# ---------------------------------------------------------------------------

# The kit limits addr0, addr1 and wmask0 to 40 ps, which no cell meets at
# ss. The copy drops that limit, and the SDC sets the one that the layout
# is held to, with the pins listed for sign-off.
set pin_report {}
foreach sram $srams {
    set source $sram_dir/lib/${sram}_TT_1p8V_25C.lib
    set lines [split [read_file $source] \n]
    set output {}
    set bus ""
    set removed {}
    foreach line $lines {
        if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
            set bus $name
        }
        if {$bus in {addr0 addr1 wmask0} && [regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            lappend removed $bus
            continue
        }
        lappend output $line
    }
    if {[lsort $removed] ne {addr0 addr1 wmask0}} {
        fail "$source: expected the 0.04 ns limit on addr0, addr1 and wmask0, found it on {$removed}"
    }
    write_file $out_dir/lib/[file tail $source] [join $output \n]
    lappend pin_report "$sram [lsort $removed]"
}
write_file $out_dir/sram_slew_pins.txt "[join $pin_report \n]\n"

# ---------------------------------------------------------------------------
# SRAM LEF: antenna gate area on every input pin
# ---------------------------------------------------------------------------

# The kit's abstracts carry no antenna data, so the router cannot see the
# gates behind a macro input. Each input pin gets the area of one gate.
foreach sram $srams {
    set source $sram_dir/lef/$sram.lef
    set output {}
    set inputs 0
    set existing 0
    foreach line [split [read_file $source] \n] {
        if {[regexp {^\s*ANTENNA} $line]} {
            incr existing
        }
        lappend output $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend output "${indent}ANTENNAGATEAREA 0.06 ;"
            incr inputs
        }
    }
    if {$existing} {
        fail "$source already has antenna data, review before adding to it"
    }
    if {$inputs == 0} {
        fail "$source: no input pin found"
    }
    write_file $out_dir/lef/$sram.lef [join $output \n]
    puts "kit_setup: $sram.lef, antenna gate area on $inputs input pins"
}

# ---------------------------------------------------------------------------
# Cell lists
# ---------------------------------------------------------------------------

# Patterns are expanded against the slow library, so that a misspelt
# entry stops the set-up instead of barring nothing.
set cells {}
foreach {-> name} [regexp -all -inline {\n\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)} \
        [read_file $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]] {
    lappend cells $name
}

proc read_list {path} {
    set entries {}
    foreach line [split [read_file $path] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend entries $line
    }
    return $entries
}

proc expand {pattern} {
    global cells
    set found [lsearch -all -inline -glob $cells $pattern]
    if {![llength $found]} {
        fail "cell pattern $pattern matches no cell of the kit"
    }
    return $found
}

set barred_all {}
set barred_synthesis {}
foreach entry [read_list $list_dir/dont_use.list] {
    lassign $entry pattern stage
    switch -- $stage {
        all       { lappend barred_all {*}[expand $pattern] }
        synthesis { lappend barred_synthesis {*}[expand $pattern] }
        default   { fail "dont_use.list: stage of $pattern must be all or synthesis" }
    }
}

set clock_buffers {}
foreach entry [read_list $list_dir/clock_tree.list] {
    lappend clock_buffers {*}[expand [lindex $entry 0]]
}

set hold_cells {}
foreach entry [read_list $list_dir/hold_fix.list] {
    lappend hold_cells {*}[expand [lindex $entry 0]]
}

foreach cell [concat $clock_buffers $hold_cells] {
    if {$cell in $barred_all} {
        fail "$cell is in a cell list and barred everywhere"
    }
}

set barred_all [lsort -unique $barred_all]
set barred_synthesis [lsort -unique [concat $barred_all $barred_synthesis]]
write_file $out_dir/dont_use.txt "[join $barred_all \n]\n"
write_file $out_dir/dont_use_synthesis.txt "[join $barred_synthesis \n]\n"
write_file $out_dir/clock_tree.txt "[join $clock_buffers \n]\n"
write_file $out_dir/hold_fix.txt "[join $hold_cells \n]\n"

# ---------------------------------------------------------------------------
# Make include
# ---------------------------------------------------------------------------

set lib_dir $cell_dir/lib
set out_dir [file normalize $out_dir]
set sram_libs [lmap sram $srams { string cat $out_dir/lib/${sram}_TT_1p8V_25C.lib }]
set sram_lefs [lmap sram $srams { string cat $out_dir/lef/$sram.lef }]

set settings [list \
    KIT_TECH_LEF        $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef \
    KIT_CELL_LEF        $cell_dir/lef/sky130_fd_sc_hd.lef \
    KIT_SLOW_LIB        $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    KIT_FAST_LIB        $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    KIT_TYPICAL_LIB     $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    KIT_SRAM_LIBS       $sram_libs \
    KIT_SRAM_LEFS       $sram_lefs \
    KIT_DONT_USE        $barred_all \
    KIT_SYNTH_DONT_USE  $barred_synthesis \
    KIT_CLOCK_BUFFERS   $clock_buffers \
    KIT_HOLD_CELLS      $hold_cells]

set make_text "# kit.mk : written by kit_setup.tcl, do not edit\n\n"
foreach {name value} $settings {
    foreach path $value {
        if {[string match /* $path] && ![file exists $path]} {
            fail "$name: $path does not exist"
        }
    }
    append make_text [format "%-20s := %s\n" $name [join $value " "]]
}
write_file $out_dir/kit.mk $make_text

puts "kit_setup: [llength $barred_all] cells barred, [llength $barred_synthesis] in synthesis,\
      [llength $clock_buffers] clock buffers, [llength $hold_cells] hold cells"
