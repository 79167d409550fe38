# Release 1.1 cases, one plusargs line each, for eco-cases
+test=clamp_saturate +seed=13
+test=clamp_race +seed=14
+test=clamp_reset +seed=15
+test=clamp_presetn +seed=16
+test=revision +seed=17
