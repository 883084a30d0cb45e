# Clock gate mapping

# Rename the elaborated copies of dpe_icg back to one type, then map them onto the library gate
chtype -set dpe_icg t:dpe_icg t:dpe_icg$* %u
techmap -map $::env(DPE_ICG_MAP) t:dpe_icg

# Stop if a gate was left unmapped
select -assert-none t:dpe_icg
puts "Mapped [llength [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] clock gates"
