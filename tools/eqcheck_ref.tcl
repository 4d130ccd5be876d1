# ---------------------------------------------------------------------------
# eqcheck_ref.tcl: gatesyn reference of the RTL for eqcheck
# ---------------------------------------------------------------------------
# Settings come from tools.mk through the environment. The SRAMs are read as
# library cells, so eqcheck compares them at their pins.
foreach lib $::env(EQ_MACRO_LIBS) {
    read_liberty $lib
}

set rtl_options [list -top $::env(EQ_TOP)]
foreach parameter $::env(EQ_PARAMS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(EQ_FILES)

# Scan outputs are tied low in the RTL and carry the chains in the layout.
remove_ports $::env(EQ_REMOVE_PORTS)
write_reference -findings $::env(EQ_DIR)/findings.txt $::env(EQ_DIR)/$::env(EQ_TOP).ref.v
