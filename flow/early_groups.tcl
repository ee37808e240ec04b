# scheduled early groups
# name, memory, clock pin, pins that capture on it, pins that it launches
set early_groups [list \
  lane_read  $lane_buffer_master rclk {ren_in raddr_in*}                      {rdata_out*} \
  lane_write $lane_buffer_master wclk {wen_in waddr_in* wdata_in* wmask_in*} {} \
  schedule   $schedule_master    clk  {ce_in we_in addr_in* wd_in*}          {rd_out*}]
