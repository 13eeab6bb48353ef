# DETAILED ROUTE THAT IS RUN AGAIN AFTER A PIN WITHOUT ACCESS POINT
# An incremental detailed route on a routed database can stop with DRT-1231 (a pin without an access
# point) on a net that no change touched: revision B's slew step on run P47 stopped so on
# read_addr[1033]_reg/SE in three trials, and revision B's top clock round on _40370_/SI.
# Once this file is sourced, detailed_route first destroys the wires of the net on each pin listed in
# the file DRT_RETRY_FILE, so that the router builds them again from their guides. If it stops with
# DRT-1231, the pins it names are added to that file and the session ends with an error whose log line
# starts "drt_retry: DRT-1231"; the Makefile then runs the whole step again in a new session, at most
# four times. Routing again in the same session after the error left 98 violations that no iteration
# cleared (trial on revision B's top, P47 views), so each retry starts from the saved database.
# Any other error, or a pin that is not found, ends the step.
if {[info commands detailed_route_once] eq ""} {
  rename detailed_route detailed_route_once
}
proc drt_retry_pins {} {
  set pins {}
  if {[file exists $::env(DRT_RETRY_FILE)]} {
    set stream [open $::env(DRT_RETRY_FILE)]
    set pins [lsearch -all -inline -not [split [read $stream] \n] {}]
    close $stream
  }
  return $pins
}
proc detailed_route {args} {
  set block [ord::get_db_block]
  foreach pin [drt_retry_pins] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "drt_retry: instance of $pin not found"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "drt_retry: pin $pin or its net not found"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "drt_retry: wires of net [$net getName] destroyed for $pin"
  }
  utl::teeStringBegin
  set failed [catch {detailed_route_once {*}$args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    puts "drt_retry: detailed route ended with [llength [drt_retry_pins]] nets routed again for DRT-1231"
    return
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {[llength $found] == 0} {
    error "drt_retry: detailed_route stopped: $message"
  }
  set stream [open $::env(DRT_RETRY_FILE) a]
  foreach {- pin} $found {
    puts $stream $pin
    puts "drt_retry: DRT-1231 on $pin"
  }
  close $stream
  error "drt_retry: DRT-1231, the step is to run again"
}
