# Sign-off configuration of release 3.0, the 90 MHz grade of release 2.2's function
# The settings of releases 1.0 to 2.2 stand here too, with release 3.0's constraints in place of theirs.
include = ["signoff/sdadc_dbe_fast.limits.toml"]
name = "sdadc_dbe_fast"
design = "$tree/design.json"

# The stage names the database that is judged; the trial at placement gives -D stage=place. The tree names the
# patched copy whose RTL and bench are judged, which a working copy gives as -D tree=build/NAME.
[vars]
stage = "final"
tree = "build/sdadc_dbe_3v0"

[files]
synth = "build/sdadc_dbe_3v0/synth.v"
odb = "build/sdadc_dbe_3v0/$stage.odb"
gds = "build/sdadc_dbe_3v0/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after placement"

# Power
[power]
workload = "test=workload"

# SRAM pins whose Liberty slew limit of 0.04 ns no cell meets; the SDC's max transition holds them instead
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM views set 0.04 ns on address and mask pins, below any driver's output slew"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops in the domains that it resets; rst_core_n also into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.req", "u_cdc_bridge.ack", "u_cdc_bridge.event_toggle*"]
reason = "four-phase request and acknowledge, and the core event toggles, each through cell_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.request_*", "u_cdc_bridge.done_data*", "u_cdc_bridge.response_error_q*"]
reason = "transfer data registers, loaded at transfer start and sampled once when the synchronized request or acknowledge first reads 1"

# Lockup latches between the clock trees in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a dlxtn lockup latch wherever a scan chain passes between the clk_core and pclk trees"

# Byte address bits
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores the byte offset within a word"

# Faults for the field report
# Each build damages the copy's final database in place, and each command is the Makefile's call of the report.
[[fault]]
name = "removed_cluster"
build = "openroad -no_init -no_splash -exit -python tests/faults/removed_cluster.py build/sdadc_dbe_3v0/final.odb build/sdadc_dbe_3v0/final.odb build/sdadc_dbe_3v0/synth.v"
command = "FLOW_SETTINGS=flow/fast/settings.tcl openroad -no_init -no_splash -exit -python flow/spare/field_report.py --database build/sdadc_dbe_3v0/final.odb --chains build/sdadc_dbe_3v0/scan_chains.txt --netlist build/sdadc_dbe_3v0/synth.v"
says = "field_report: ERROR reach"
needs = ["build/sdadc_dbe_3v0/final.odb", "build/sdadc_dbe_3v0/scan_chains.txt", "build/sdadc_dbe_3v0/synth.v"]
