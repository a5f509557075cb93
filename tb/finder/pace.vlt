`verilator_config
public_flat_rd -module "cluster_finder" -var "sums_fill"
