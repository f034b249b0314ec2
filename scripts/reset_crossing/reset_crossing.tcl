# =============================================================================
# reset_crossing.tcl : reset reach across the configuration link
# =============================================================================

# A netlist that cannot be read or traced ends the run without the PASS
# line, and the make rule reports that as a failure.
proc stop {message} {
  puts "reset crossing: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

read_liberty $::env(CHECK_CELL_LIB)
foreach lib $::env(CHECK_MACRO_LIBS) {
  read_liberty $lib
}

set netlist $::env(CHECK_NETLIST)
if {![file readable $netlist]} {
  stop "cannot read $netlist"
}
read_verilog $netlist
link_design gubbio_zsu

# -----------------------------------------------------------------------------
# Bad case
# -----------------------------------------------------------------------------

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "reset crossing: netlist edited by $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# -----------------------------------------------------------------------------
# Clocks and functional mode
# -----------------------------------------------------------------------------

foreach port {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en} {
  if {[get_ports -quiet $port] eq ""} {
    stop "no port $port"
  }
}

create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name cfg_clk  -period 25.0 [get_ports cfg_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Register pins
# -----------------------------------------------------------------------------

foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
# The spare flip-flops get no clock, since their gates' enables are tied
# low, and have no domain.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set pin_clocks [get_property $pin clocks]
  dict set domains $name [expr {[llength $pin_clocks] ? [lsort -unique [get_name $pin_clocks]] : {}}]
}

# Clock gates and SRAM macros sample their inputs on a clock as well, but
# all_registers leaves them out.
set samplers [get_cells -quiet -filter "ref_name=~*dlclkp*"]
foreach lib_cell [get_lib_cells -quiet */*] {
  if {[get_property $lib_cell is_memory]} {
    lappend samplers {*}[get_cells -quiet -filter "ref_name==[get_name $lib_cell]"]
  }
}
foreach cell $samplers {
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] > 0} {
      lappend clocks {*}[get_name $pin_clocks]
    } else {
      dict set data_pins [get_full_name $pin] 1
    }
  }
  dict set domains [get_full_name $cell] [lsort -unique $clocks]
}

# -----------------------------------------------------------------------------
# Allowed instances
# -----------------------------------------------------------------------------

# cfg_rst_n may clear the core side's link reset synchronizer and the
# link-up flags asynchronously. core_rst_n may clear any core_clk flop
# outside the link side. Elsewhere a reset may reach only a synchronizer's
# first stage, and only at its data pin.

# The suffix after a register name depends on where the netlist came from
# (reg_wr$_DFF_PP0_ from synthesis, reg_wr_sky130_fd_sc_hd__dfrtp_1_Q from
# the RTL mapping).
set suffix {(\[[0-9]+\])?(\$.*|_reg|_sky130_fd_sc_hd__\w+)?$}

set allowed {^u_config[./](u_core_link_reset[./]stage[12]|core_link_up|link_cleared)}
append allowed $suffix
set first_stage {[./]stage1}
append first_stage $suffix

# The link side reads the FIFO on core_clk and takes neither reset
# asynchronously, so that its read pointer never changes between edges.
set link_side {^u_config[./](u_parser[./]|u_fifo[./](rd_binary|rd_gray|u_wr_pointer_sync[./])|u_(link_clear|core_hold|resp)_sync[./])}

foreach flop {u_config.u_core_link_reset.stage1 u_config.u_core_link_reset.stage2 u_config.core_link_up u_config.link_cleared u_config.u_fifo.rd_gray u_config.u_parser.reg_wr} {
  set pattern "^[string map {. {[./]}} $flop]$suffix"
  if {[lsearch -regexp [dict keys $domains] $pattern] < 0} {
    stop "no flop $flop"
  }
}

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

# get_fanout follows the enabled combinational arcs, so the test_mode
# bypass of each reset synchronizer is cut. A flop reached at its clear or
# set pin drives its outputs at once, and the trace continues from there.
proc trace_reset {port} {
  global async_pins data_pins
  set sources [get_ports $port]
  set traced  {}
  set reached {}
  while {[llength $sources] > 0} {
    set next {}
    foreach pin [get_fanout -from $sources -flat] {
      set pin_name [get_full_name $pin]
      if {[dict exists $async_pins $pin_name]} {
        set kind async
      } elseif {[dict exists $data_pins $pin_name]} {
        set kind data
      } else {
        continue
      }

      # scan data is ignored with scan_en held low
      set lib_pin [get_property $pin lib_pin_name]
      if {$lib_pin eq "SCD"} {
        continue
      }

      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      dict lappend reached $name $lib_pin
      if {$kind eq "async" && ![dict exists $traced $name]} {
        dict set traced $name 1
        lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
    }
    set sources $next
  }
  if {[dict size $reached] == 0} {
    stop "$port reaches no register"
  }
  return $reached
}

# -----------------------------------------------------------------------------
# Judge
# -----------------------------------------------------------------------------

# A flop reached at its data pin outside a synchronizer samples an
# asynchronous edge, so it fails as well. It is listed after the flops
# reached at a clear or set pin, which are the cause.
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-10s %-10s %-14s %-9s %s" reset domain pins verdict instance]
set async_offenders {}
set data_offenders  {}
set core_cleared    0

foreach port {cfg_rst_n core_rst_n} {
  set reached [trace_reset $port]
  foreach name [lsort -dictionary [dict keys $reached]] {
    set pins   [join [lsort -unique [dict get $reached $name]] ,]
    set domain unclocked
    if {[dict exists $domains $name]} {
      set domain [join [dict get $domains $name] ,]
    }
    set async_reach [regexp {RESET_B|SET_B} $pins]
    set on_link     [regexp $link_side $name]

    if {$port eq "cfg_rst_n"} {
      set home [expr {$domain eq "cfg_clk" || [regexp $allowed $name]}]
    } else {
      set home [expr {$domain eq "core_clk" && !$on_link}]
    }

    # core_rst_n clears the whole core side; those flops are only counted
    if {$home} {
      set verdict allowed
      if {$port eq "core_rst_n"} {
        incr core_cleared
        continue
      }
    } elseif {!$async_reach && [regexp $first_stage $name]} {
      set verdict sync
    } else {
      set verdict OFFENDER
      set line [format "%-10s %-10s %-14s %s" $port $domain $pins $name]
      if {$async_reach} {
        lappend async_offenders $line
      } else {
        lappend data_offenders $line
      }
    }
    puts $report [format "%-10s %-10s %-14s %-9s %s" $port $domain $pins $verdict $name]
  }
  puts "reset crossing: $port reaches [dict size $reached] registers"
}
puts $report "core_rst_n clears $core_cleared core_clk flops outside the link side"
close $report

foreach line [concat $async_offenders $data_offenders] {
  puts "reset crossing: offender $line"
}
puts "reset crossing: [llength $async_offenders] offenders at a clear or set pin"
puts "reset crossing: [llength $data_offenders] offenders at a data pin"
if {[llength $async_offenders] + [llength $data_offenders] > 0} {
  exit 1
}
puts "reset crossing PASSED"
