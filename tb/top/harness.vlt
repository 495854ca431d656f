`verilator_config
// Domain resets read by the testbench
public_flat_rd -module "vio_top" -var "core_reset_n"
public_flat_rd -module "vio_top" -var "sdram_reset_n"
public_flat_rd -module "vio_top" -var "usb_reset_n"
public_flat_rd -module "vio_top" -var "pixel_reset_n"
public_flat_rd -module "vio_top" -var "camera_core_reset_n"
lint_off -rule UNUSEDPARAM -file "*/vio_pkg.sv"
public_flat_rd -module "sensor_capture" -var "pixel_channel_reset_n"
public_flat_rd -module "vio_top" -var "macro_reset_active"
public_flat_rd -module "vio_top" -var "macro_request_valid"
public_flat_rd -module "vio_top" -var "macro_request_ready"
// Publishes and holds at the store
public_flat_rd -module "vio_core" -var "publish_valid"
public_flat_rd -module "vio_core" -var "publish_dropped"
public_flat_rd -module "vio_core" -var "publish_overrun"
public_flat_rd -module "vio_core" -var "hold_grant"
public_flat_rd -module "vio_core" -var "hold_release"
// Reset boundaries of the store's tile ports, the host byte crossing and the open passes
public_flat_rd -module "vio_core" -var "tile_request_valid"
public_flat_rd -module "vio_core" -var "tile_request_ready"
public_flat_rd -module "vio_core" -var "pass_open"
public_flat_rd -module "host_interface" -var "receive_valid"
public_flat_rd -module "host_interface" -var "receive_ready"
