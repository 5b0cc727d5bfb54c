# Release 1.1 has no sign-off settings beyond signoff/bde_common.toml.
