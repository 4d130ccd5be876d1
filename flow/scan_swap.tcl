# ---------------------------------------------------------------------------
# scan_swap.tcl: flops replaced by their SDFH and SDFL scan twins
# ---------------------------------------------------------------------------
# Each flop keeps its name and nets. SE goes to scan_en, and SI listens to D
# until the chains are stitched, so scan_en changes nothing before then.
# Reset synchronizer flops (DFFASRHQN) have no twin and stay off the chains.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        if {[dict exists $nets $pin]} {
            [$scan_flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "Scan swap: $swapped flops"

# Constraints on the old flops' pins went with them, so the mode's SDC is read again.
read_sdc $::env(FLOW_SDC)
