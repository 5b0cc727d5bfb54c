# Release 1.0 has no sign-off settings beyond signoff/bde_common.toml.
