# Clock gate mapping

# Rename the elaborated copies of dpe_icg back to one type, then map them onto the library gate
chtype -set dpe_icg t:dpe_icg t:dpe_icg$* %u
techmap -map $::env(DPE_ICG_MAP) t:dpe_icg

# Stop if a gate was left unmapped
select -assert-none t:dpe_icg
puts "Mapped [llength [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] clock gates"

# Register arrays of the admission unit, mapped to flip-flops one entry a word
#
# Since the timing changes of 47a776f and b241529 read every entry of these arrays at a constant index, the
# memory pass of synthesis widened them (if_epoch, returned and slot_generation to two words of 256 bits, if_slot
# to two of 192) and named their flip-flops by those words. The sign-off RTL comparison then found no partner for
# 2,432 of their bits on run P. Mapped here, before synthesis, without widening, each keeps the RTL's entry index.
# (Tcl's own proc command shadows the pass of that name, so each pass is called through yosys)
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_share -nowiden dpe_admission*/t:\$mem_v2
yosys memory_map dpe_admission*/t:\$mem_v2
yosys select -assert-none dpe_admission*/t:\$mem_v2
