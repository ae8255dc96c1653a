# Scheduler cut for the mutant 19 proof

proc
flatten

# The checks run on a copy whose port-connection buffers are gone, so that each net is
# one wire and its aliases (%a)
design -save flat
opt_clean

# The fan-out of the mutated register, through every cell and register
select -set fanout w:u_check_ram.read_pending %a %co* %a
select -assert-any @fanout w:old_check_word %i
select -assert-none @fanout o:* %i o:old_check_word %d
select -assert-none @fanout t:$dff %i %x:+[Q] t:$dff %d w:u_check_ram.read_data w:old_check_word %u %d
select -assert-none @fanout t:fakeram_256x128 t:ICGx2_ASAP7_75t_R %u %i
select -assert-none @fanout w:unit_clk w:reset w:check_request w:check_write w:check_address w:check_unit w:u_check_ram.write_data w:decode_start w:u_check_ram.macro_read_data %u %u %u %u %u %u %u %u %i

# The macros' pins: clock unit_clk, inputs straight from the wrapper's registers, and
# the read word, which the cut below replaces with an input
select -assert-none t:fakeram_256x128 %x:+[clk] t:fakeram_256x128 %d w:unit_clk %a %d
select -assert-none t:fakeram_256x128 %x:+[ce_in] t:fakeram_256x128 %d w:u_check_ram.macro_enable %a %d
select -assert-none t:fakeram_256x128 %x:+[we_in] t:fakeram_256x128 %d w:u_check_ram.macro_write %a %d
select -assert-none t:fakeram_256x128 %x:+[addr_in] t:fakeram_256x128 %d w:u_check_ram.macro_address %a %d
select -assert-none t:fakeram_256x128 %x:+[wd_in] t:fakeram_256x128 %d w:u_check_ram.macro_write_data %a %d
select -assert-none t:fakeram_256x128 %x:+[rd_out] t:fakeram_256x128 %d w:u_check_ram.macro_read_data %a %d
select -assert-count 2 t:fakeram_256x128
design -load flat

# Cut: the inputs of the kept logic become ports, and all outputs but old_check_word go
expose -input w:unit_clk w:check_request w:check_write w:check_address w:check_unit w:u_check_ram.write_data w:decode_start w:u_check_ram.macro_read_data
delete -output o:* o:old_check_word %d
expose w:u_check_ram.macro_enable w:u_check_ram.macro_write w:u_check_ram.macro_address w:u_check_ram.macro_write_data w:u_check_ram.read_pending w:u_check_ram.read_data w:return_valid w:return_unit
opt_clean
delete -input i:* i:unit_clk i:reset i:check_request i:check_write i:check_address i:check_unit i:u_check_ram.write_data i:decode_start i:u_check_ram.macro_read_data %u %u %u %u %u %u %u %u %d
opt_clean

# What is left: registers on unit_clk alone, no macro or clock gate, nothing undriven
select -assert-none t:* t:$dff t:$and t:$or t:$not t:$mux t:$eq t:$logic_not t:$reduce_bool t:$reduce_or %u %u %u %u %u %u %u %u %d
select -assert-none t:$dff %x:+[CLK] t:$dff %d w:unit_clk %d
select -assert-none t:$dff %x:+[Q] t:$dff %d w:u_check_ram.macro_enable w:u_check_ram.macro_write w:u_check_ram.macro_address w:u_check_ram.macro_write_data w:u_check_ram.read_pending w:u_check_ram.read_data w:return_valid w:return_unit w:old_check_word %u %u %u %u %u %u %u %u %d
check -assert
stat
select -list t:$dff %x:+[Q] t:$dff %d
