# PIN REGISTERS
# Every port has a register of its own beside its pin, which the port budgets assume (the
# specification's section on port budgets). Synthesis would otherwise merge a pin register with an
# internal register that takes the same data (halo_east_out with o1, samples_out and
# interp_east_out with y1, live_east_out with a1), so that the pin's register also drives logic
# inside and is placed away from its pin. The pin registers and the registers that share their data
# keep their own cells. The twins can sit in submodules, so the partition is flattened first.
yosys {flatten}
yosys {opt_clean}
yosys {cd recovery_slice}
yosys {select -set outputs o:* %ci1 t:$dff %i}
yosys {select -set inputs i:* %co1 t:$dff %i}
yosys {select -set pins @outputs @inputs}
yosys {select -set twins @pins %ci1:+$dff[D] %co1:+$dff[D] t:$dff %i}
yosys {setattr -set keep 1 @pins @twins}
yosys "tee -o $::env(OBJECTS_DIR)/pin_registers.txt select -list @pins @twins"
yosys {cd ..}
