yosys -import

set top $::env(DESIGN)
set flow $::env(FLOW_DIR)
set cell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list \
    $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib]

# kit cells and srams stay black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

read_slang --top $top --ignore-assertions -G TRACKER_ENTRIES=$::env(TRACKER_ENTRIES) {*}$::env(RTL_FILES)
hierarchy -check -top $top

synth -top $top -flatten -noabc
opt_clean -purge

# flops keep the names of their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# plain flops map to sg13g2_dfrbpq_1 alone, whose scan twin is
# sg13g2_sdfrbpq_1, and the instantiated clock gates stay as they are
set dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints $flow/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_2"
puts $file "set_load 6.0"
close $file
abc -script flow/abc_delay.script -liberty $cell_lib {*}$dont_use_args -D 8470 -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# cell counts with and without the buffers that abc added
set liberty_args [list -liberty $cell_lib]
foreach lib $sram_libs {
    lappend liberty_args -liberty $lib
}
tee -q -o $flow/synth_stat.txt stat {*}$liberty_args
set cells [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:sg13g2_buf_*] 0]
set file [open $flow/synth_cells.txt w]
puts $file "cells $cells"
puts $file "buffers $buffers"
puts $file "cells_without_buffers [expr {$cells - $buffers}]"
close $file
log "cells $cells, buffers $buffers, without buffers [expr {$cells - $buffers}]"

write_verilog -noattr -noexpr -nohex -nodec $flow/synth.v
