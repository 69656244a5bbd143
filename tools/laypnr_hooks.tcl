# Layout tool settings

# Time, repair and report as sign-off will read the design
set_signoff_aim
