# UNIT CUT AT ITS MACROS
yosys read_verilog -sv -lib sim/macros/fakeregfile_128x64.sv
yosys read_slang rtl/ananke_pkg.sv rtl/rs_gf_pkg.sv rtl/reset_seen.sv rtl/sram_128x64_1r1w.sv rtl/rs_correct.sv --top rs_correct
yosys hierarchy -top rs_correct
yosys proc
yosys flatten
yosys chformal -remove
yosys opt_clean
yosys cd rs_correct
yosys rename u_buffer_low.u_mem low
yosys rename u_buffer_high.u_mem high
yosys cd ..
yosys expose -evert -sep _ t:fakeregfile_128x64

# MITER
# The assertions become one output, which must stay 0 from a start of zeros.
# Values that the reading leaves undefined become free inputs.
yosys read_slang rtl/ananke_pkg.sv rtl/rs_gf_pkg.sv tests/formal/rs_correct_read_miter.sv --top rs_correct_read_miter \
  -G HELD_READ_ENABLE=$::env(HELD_READ_ENABLE)
yosys hierarchy -top rs_correct_read_miter
yosys flatten
yosys memory_map
yosys opt -fast
yosys async2sync
yosys miter -assert -flatten rs_correct_read_miter read_miter
yosys hierarchy -top read_miter
yosys opt -fast
yosys techmap
yosys opt -fast
yosys dffunmap
yosys simplemap
yosys aigmap
yosys setundef -zero -init
yosys setundef -anyseq
yosys opt_clean
yosys stat
yosys write_aiger -zinit $::env(MITER_AIGER)
