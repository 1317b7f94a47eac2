# The partition before its views exist: the early check takes its ports from the RTL
[[macro]]
name = "pe_partition"
