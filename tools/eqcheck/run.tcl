# One equivalence run of a level: reference from the RTL, the level's last netlist, the job, eqcheck.
# The make include passes every input in the environment; the exit code is eqcheck's (0 passes).
package require json

# SETTINGS
foreach name {EQCHECK_LEVEL EQCHECK_TOP EQCHECK_RTL EQCHECK_LIBS EQCHECK_SOURCES EQCHECK_REMOVE
  EQCHECK_CLOCKS EQCHECK_CONSTANTS EQCHECK_WORK EQCHECK_WALL_S EQCHECK_THREADS EQCHECK_LAYOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "run.tcl: $name is not set"
    exit 5
  }
}
set level $::env(EQCHECK_LEVEL)
set top $::env(EQCHECK_TOP)
set wall $::env(EQCHECK_WALL_S)
set threads $::env(EQCHECK_THREADS)
set tools [file dirname [file normalize [info script]]]
set break_script [expr {[info exists ::env(EQCHECK_BREAK)] ? $::env(EQCHECK_BREAK) : ""}]
set eqcheck [expr {[info exists ::env(EQCHECK_EXE)] ? $::env(EQCHECK_EXE) : "eqcheck"}]
set synthesis [expr {[info exists ::env(EQCHECK_SYNTH_EXE)] ? $::env(EQCHECK_SYNTH_EXE) : "gatesyn"}]
set started [clock milliseconds]

proc fail {message} {
  puts stderr "$::level-equivalence: $message"
  exit 5
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log} result]} {
    catch {exec tail -20 $log >@ stderr}
    fail "[lindex $args 0] failed, see $log"
  }
}

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs beside its job, so the folder is
# resolved to its real path and the inputs go one level below it.
file delete -force $::env(EQCHECK_WORK)
file mkdir $::env(EQCHECK_WORK)/in
set work [file dirname [file normalize $::env(EQCHECK_WORK)/in]]
set inputs $work/in

# NETLIST
# The first source that exists is the last one that the flow wrote; a database is written out
# as a netlist first.
set source ""
foreach candidate $::env(EQCHECK_SOURCES) {
  if {[file exists $candidate]} {
    set source $candidate
    break
  }
}
if {$source eq ""} {
  fail "none of the netlists or databases exists: $::env(EQCHECK_SOURCES)"
}
if {[file extension $source] eq ".odb"} {
  set netlist $inputs/layout.v
  set ::env(EQCHECK_DATABASE) $source
  set ::env(EQCHECK_NETLIST) $netlist
  run $work/write_netlist.log {*}$::env(EQCHECK_LAYOUT) $tools/write_netlist.tcl
} else {
  set netlist $source
}
puts "$level-equivalence: netlist from $source"

# REFERENCE
set reference [list $synthesis ref --top $top --threads $threads -o $inputs/ref.v --findings $inputs/findings.txt]
foreach lib $::env(EQCHECK_LIBS) {
  lappend reference --lib $lib
}
foreach port $::env(EQCHECK_REMOVE) {
  lappend reference --remove-port $port
}
run $work/ref.log {*}$reference {*}$::env(EQCHECK_RTL)

# CANDIDATE
# The scan outputs exist only after stitching, so they leave the netlist as they left the reference.
run $work/remove_outputs.log tclsh $tools/remove_outputs.tcl $netlist $inputs/net.v {*}$::env(EQCHECK_REMOVE)
if {$break_script ne ""} {
  run $work/break.log tclsh $break_script $inputs/net.v $inputs/net.v
  puts "$level-equivalence: [exec cat $work/break.log]"
}

# JOB
set quoted [lmap lib $::env(EQCHECK_LIBS) {string cat ' $lib '}]
set clocks [lmap clock $::env(EQCHECK_CLOCKS) {string cat ' $clock '}]
set constants [lmap {name value} $::env(EQCHECK_CONSTANTS) {string cat $name ": " $value}]
set file [open $tools/job.yaml r]
set job [string map [list @TOP@ $top @LIBERTY@ [join $quoted ", "] @CLOCKS@ [join $clocks ", "] \
  @CONSTANTS@ [join $constants ", "] @WALL@ $wall @THREADS@ $threads] [read $file]]
close $file
set file [open $work/job.yaml w]
puts -nonewline $file $job
close $file

# CHECK
# budget_wall_s bounds the search; the outer limit also stops a run that hangs before it.
cd $work
set status [catch {exec timeout --kill-after=30 [expr {$wall + 300}] $eqcheck --config job.yaml >& $work/eqcheck.out}]
set code 0
if {$status} {
  set code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 5}]
}

set verdict "no report"
set check_s "-"
set points "-"
if {[file exists $work/report.json]} {
  set file [open $work/report.json r]
  set report [json::json2dict [read $file]]
  close $file
  set verdict [dict get $report verdict]
  set check_s [format %.1f [dict get $report resources wall_s]]
  set points [dict get $report comparison compare_points_compared]
  if {[dict get $report claim] ne ""} {
    puts "$level-equivalence: [dict get $report claim]"
  }
}
set total_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
set summary "$level-equivalence: $verdict, exit $code, $points compare points, check $check_s s, total $total_s s, netlist $source"
puts $summary
set file [open $work/summary.txt w]
puts $file $summary
close $file
if {$code != 0} {
  catch {exec grep -E {Verdict|differ|error|refused} $work/eqcheck.out | tail -8 >@ stdout}
}

# RESULT
# A demonstration run on a broken netlist passes only when eqcheck finds the difference (exit 1).
if {[info exists ::env(EQCHECK_EXPECT)] && $::env(EQCHECK_EXPECT) eq "different"} {
  if {$code == 1} {
    puts "$level-equivalence-fails: the broken netlist was found not equivalent, as it must be"
    exit 0
  }
  puts stderr "$level-equivalence-fails: expected exit 1 (not equivalent) on the broken netlist, got $code"
  exit 1
}
exit $code
