[
  "+test=workload",
  "+test=random +seed=1",
  "+test=short_batches +then=directed",
  "+test=bank_word",
  "+test=reset_rclk +then=reset_access",
  "+test=reset_cfg +then=reset_access_drop",
  "+test=registers",
  "+test=errors +then=extra_credit",
  "+test=fill_engine",
  "+test=cfg_reset_copy",
  "+test=latency +then=close_held",
  "+test=capture +then=extra_credit_pattern"
]
