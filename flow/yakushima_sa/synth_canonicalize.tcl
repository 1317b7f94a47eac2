# Partition instances as plain black boxes
# slang hands every pe_partition instance the localparams of the partition's generate blocks as
# parameters, which neither the partition's Liberty view nor the netlist reader accepts.
set instances [tee -q -s result.string dump t:pe_partition]
set parameters {}
foreach {match name} [regexp -all -inline {parameter \\(\w+)} $instances] {
  lappend parameters $name
}
foreach parameter [lsort -unique $parameters] {
  setparam -unset $parameter t:pe_partition
}
