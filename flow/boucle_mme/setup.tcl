# Settings and timing libraries for every step of the top

set platform $::env(TOP_PLATFORM)
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# Slow corner only: placement is timed at SS, the corner of the setup limits.
# The cell libraries come first, because the first Liberty read sets the units.
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TOP_TILE_LIB)
