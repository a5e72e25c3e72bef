# new logic of a metal-only change, mapped onto spare gates for delay
# Its inputs are nets of the routed block that settle within the first half
# of the cycle, so a path through the new gates may take 2 ns.
set_max_delay 2.0 -from [all_inputs] -to [all_outputs]
