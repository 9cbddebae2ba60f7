`verilator_config

// The reference model holds large arrays that the power analysis never reads
tracing_off -file "*tb/tlm_ref_model.sv"

// The driver counts core_clk edges inside the window
public_flat_rd -module "mesite_tlm_tb" -var "core_clk"
