# slang hands the partition's localparams to its black-box instances, and OpenSTA reads no parameters
# on a macro instance, so they are removed here.
set partition_cells [tee -q -s result.string dump t:recovery_slice]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $partition_cells] {
  setparam -unset $name t:recovery_slice
}
