# Layout tool settings for the timing views

# Write the views as sign-off times the layout: table delays on the extraction that the session read.
# The final database keeps the hook's set_signoff_aim, whose late share and crosstalk estimate stand
# for the repair margin of the flow, not for the sign-off reading. With it kept, the partition's slow
# view read its worst register-to-register path at -0.07 ns (a minimum period of 7.301 ns, which
# failed the top's min_period check at 7.2338 ns), where sign-off reads that path at +0.537 ns on the
# same extraction; with the aim ended the view reads +0.54 ns (minimum period 6.697 ns).
set_signoff_aim -off
