# Partition port list
yosys -import

set partition cpr_tributary

# read the partition with its SRAM and clock gate as black boxes
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang -D SYNTHESIS --top $partition --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -top $partition

# keep only the ports
delete $partition/c:* $partition/p:*
hierarchy -top $partition
opt_clean -purge
write_verilog -noattr $::env(PORTS_FILE)
