[
  "+test=workload",
  "+test=random +seed=1",
  "+test=short_batches +then=directed",
  "+test=bank_word",
  "+test=reset_rclk",
  "+test=reset_cfg",
  "+test=registers",
  "+test=errors",
  "+test=fill_engine",
  "+test=cfg_reset_copy",
  "+test=latency +then=close_held",
  "+test=capture"
]
