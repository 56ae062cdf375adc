set root [file dirname [file dirname [file dirname [info script]]]]
read_db $::env(RESULTS)/5_stitch.odb
source $root/flow/scan_chains.tcl

# the chip's segments as the stitch stage names them
set block [ord::get_db_block]
set segments {}
for {set chain 0} {$chain < 8} {incr chain} {
    set pin [[$block findInst u_part[expr {$chain / 2}]] findITerm "scan_in\[[expr {$chain % 2}]\]"]
    lappend segments [list $chain [$pin getNet] $pin]
}
set masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

proc flops_of {pin masters} {
    set flops {}
    set net [$pin getNet]
    while {1} {
        set inst [[net_source $net] getInst]
        if {$inst eq "NULL" || [string match *IOPad* [[$inst getMaster] getName]]} break
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $flops
}

proc move_scan_data {flop net} {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $net
}

proc expect_failure {segments masters words} {
    if {![catch {report_chains $::env(REPORTS)/scan_stitch_bad.chains $segments $masters} message]} {
        error "scan_stitch_bad: the chain report passed a bad chain"
    }
    if {![string match "*$words*" $message]} {
        error "scan_stitch_bad: the chain report failed for another reason: $message"
    }
    puts "scan_stitch_bad: failed as it must: $message"
}

# in the first chain that begins on falling-edge flops, its first
# rising-edge flop moved ahead of them
set falling 0
foreach segment $segments {
    set order [flops_of [lindex $segment 2] $masters]
    while {[clock_edge [lindex $order $falling]] eq "fall"} {
        incr falling
    }
    if {$falling > 0} break
}
if {$falling == 0} {
    error "scan_stitch_bad: no chain begins on falling-edge flops"
}
set start [[[lindex $order 0] findITerm SCD] getNet]
set first_rising [lindex $order $falling]
move_scan_data $first_rising $start
move_scan_data [lindex $order 0] [[$first_rising findITerm Q] getNet]
move_scan_data [lindex $order [expr {$falling + 1}]] [[[lindex $order [expr {$falling - 1}]] findITerm Q] getNet]
expect_failure $segments $masters "steps from a rising to a falling flop"

# put it back, then leave one flop of chain 3 out
move_scan_data [lindex $order [expr {$falling + 1}]] [[$first_rising findITerm Q] getNet]
move_scan_data [lindex $order 0] $start
move_scan_data $first_rising [[[lindex $order [expr {$falling - 1}]] findITerm Q] getNet]
report_chains $::env(REPORTS)/scan_stitch_bad.chains $segments $masters

set order [flops_of [lindex $segments 3 2] $masters]
move_scan_data [lindex $order 101] [[[lindex $order 99] findITerm Q] getNet]
expect_failure $segments $masters "scan flops are on the segments"
move_scan_data [lindex $order 101] [[[lindex $order 100] findITerm Q] getNet]

# one inverter between two flops of chain 5
set order [flops_of [lindex $segments 5 2] $masters]
set inverted [odb::dbNet_create $block scan_stitch_bad_inverted]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_stitch_bad_inverter]
[$inverter findITerm A] connect [[[lindex $order 200] findITerm Q] getNet]
[$inverter findITerm Y] connect $inverted
move_scan_data [lindex $order 201] $inverted
expect_failure $segments $masters "odd number of inverters"
puts "scan_stitch_bad: PASS"
