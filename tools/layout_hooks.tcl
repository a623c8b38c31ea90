# Router settings outside OpenROAD's commands

proc hook_after_load {} {
  # Turn off the cures against crosstalk, which no limit of the project asks for.
  # Elsewhere they buffered 17,000 nets and overflowed the global route.
  set_signoff_parts -noise_cures 0

  # Keep the port buffers, which later repairs would take out where they do not pay
  set_opt_config -keep_port_buffers 1
}
