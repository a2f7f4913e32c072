# ECO 1 at the top: read the released top DEF with the patched partition's LEF and write it again, to
# show that the top's database, opened with the ECO's abstract, is the released one (runs/eco1.rst,
# the top's frozen table). Inputs: RESAVE_LEFS, RESAVE_DEF; output: RESAVE_OUT.
foreach lef $::env(RESAVE_LEFS) {
  read_lef $lef
}
read_def $::env(RESAVE_DEF)
write_def $::env(RESAVE_OUT)
