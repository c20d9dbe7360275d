# Sign-off configuration of the sigma-delta ADC digital back end
include = ["signoff/sdadc_dbe.limits.toml", "signoff/sdadc_dbe.common.toml"]
design = "design.json"

[files]
synth = "build/sdadc_dbe/synth.v"
odb = "build/sdadc_dbe/final.odb"
gds = "build/sdadc_dbe/final.gds"

# Faults for the project's own scripts
# Each build damages the copy's final database or netlist in place, and each command is the Makefile's call of the
# script with OpenROAD held to two threads.
[[fault]]
name = "swap_scan_inputs"
build = "openroad -no_init -no_splash -exit -python tests/faults/swap_scan_inputs.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb"
command = "python3 flow/scan_shift_sim.py --database build/sdadc_dbe/final.odb --chains build/sdadc_dbe/scan_chains.txt --work build/scan_sim"
says = "FAIL 2 of 8 chains"
needs = ["build/sdadc_dbe/final.odb", "build/sdadc_dbe/scan_chains.txt"]

[[fault]]
patch = "tests/faults/unreset_coefficients.patch"
build = "yosys -c flow/synth.tcl -q -q -l build/sdadc_dbe/logs/synth.log"
command = "python3 flow/reset_xsim.py --netlist build/sdadc_dbe/synth.v --work build/reset_sim"
says = "FAIL 3 of 3 reset phases"
needs = ["build/sdadc_dbe/synth.v"]

[[fault]]
name = "weak_read_leaf"
build = "openroad -no_init -no_splash -exit -python tests/faults/weak_read_leaf.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb"
command = "CORNER=ss THREADS=2 CLOCK_DATABASE=build/sdadc_dbe/final.odb SPEF=build/sdadc_dbe/handoff/sdadc_dbe_ss.spef openroad -no_init -no_splash -exit flow/clock_report.tcl && CORNER=ff THREADS=2 CLOCK_DATABASE=build/sdadc_dbe/final.odb SPEF=build/sdadc_dbe/handoff/sdadc_dbe_ff.spef openroad -no_init -no_splash -exit flow/clock_report.tcl"
says = "MISS u_fir_decim.u_delay_a port 0 read registers"
needs = ["build/sdadc_dbe/final.odb", "build/sdadc_dbe/handoff/sdadc_dbe_ss.spef", "build/sdadc_dbe/handoff/sdadc_dbe_ff.spef"]

[[fault]]
name = "padded_registers"
build = "openroad -no_init -no_splash -exit -python tests/faults/padded_registers.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb"
command = "openroad -no_init -no_splash -exit -python flow/hold_report.py build/sdadc_dbe/final.odb build/sdadc_dbe/reports/hold.tsv"
says = "hold_report: FAIL"
needs = ["build/sdadc_dbe/final.odb"]

[[fault]]
name = "padded_registers_renamed"
build = "openroad -no_init -no_splash -exit -python tests/faults/padded_registers.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb eco_delay"
command = "openroad -no_init -no_splash -exit -python flow/hold_report.py build/sdadc_dbe/final.odb build/sdadc_dbe/reports/hold.tsv"
says = "hold_report: FAIL"
needs = ["build/sdadc_dbe/final.odb"]

[[fault]]
name = "mirrored_delay_macro"
build = "openroad -no_init -no_splash -exit -python tests/faults/mirrored_delay_macro.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb"
command = "openroad -no_init -no_splash -exit -python flow/check_floorplan.py build/sdadc_dbe/final.odb"
says = "FAIL delay-line macro u_fir_decim.u_delay_b.u_macro"
needs = ["build/sdadc_dbe/final.odb"]

[[fault]]
name = "unlegalized_cell"
build = "openroad -no_init -no_splash -exit -python tests/faults/unlegalized_cell.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb"
command = "openroad -no_init -no_splash -exit -python flow/check_floorplan.py build/sdadc_dbe/final.odb"
says = "FAIL legal cells"
needs = ["build/sdadc_dbe/final.odb"]

[[fault]]
name = "model_setup_arc"
build = "python3 tests/faults/model_setup_arc.py"
command = "python3 flow/model_check.py --handoff build/sdadc_dbe/handoff --work build/model_check"
says = "model_check: FAIL"
needs = ["build/sdadc_dbe/final.odb", "build/sdadc_dbe/handoff/sdadc_dbe.v", "build/sdadc_dbe/handoff/sdadc_dbe_ss.spef", "build/sdadc_dbe/handoff/sdadc_dbe_tt.spef", "build/sdadc_dbe/handoff/sdadc_dbe_ff.spef"]

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/moved_pin.py"
command = "openroad -no_init -no_splash -exit -python flow/check_abstract.py --lef build/sdadc_dbe/handoff/sdadc_dbe.lef --database build/sdadc_dbe/final.odb"
says = "check_abstract: FAIL pin edges and layers"
needs = ["build/sdadc_dbe/final.odb"]

[[fault]]
name = "swap_chain_flops"
build = "openroad -no_init -no_splash -exit -python tests/faults/swap_chain_flops.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb"
command = "python3 flow/scan_shift_sim.py --database build/sdadc_dbe/final.odb --chains build/sdadc_dbe/scan_chains.txt --work build/scan_sim"
says = "FAIL chain 3 out of order"
needs = ["build/sdadc_dbe/final.odb", "build/sdadc_dbe/scan_chains.txt"]

[[fault]]
name = "model_insertion_arc"
build = "python3 tests/faults/model_insertion_arc.py"
command = "python3 flow/model_check.py --handoff build/sdadc_dbe/handoff --work build/model_check"
says = "model_check: FAIL in model clk_core_insertion late max rise at ss"
needs = ["build/sdadc_dbe/final.odb", "build/sdadc_dbe/handoff/sdadc_dbe.v", "build/sdadc_dbe/handoff/sdadc_dbe_ss.spef", "build/sdadc_dbe/handoff/sdadc_dbe_tt.spef", "build/sdadc_dbe/handoff/sdadc_dbe_ff.spef"]
