# The hardened partition as built and abstracted by its own flow
[[macro]]
name = "pe_partition"
lef = "$partition/pe_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/pe_partition_slow.lib", typical = "$partition/pe_partition_typ.lib", fast = "$partition/pe_partition_fast.lib" }
