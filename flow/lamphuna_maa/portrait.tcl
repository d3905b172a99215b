# ============================================================================
# portrait.tcl : lamphuna_maa settings of the portrait outline
# ============================================================================

# The 16-port derivative's slot is 149.04 um wide and 218.70 um tall. These
# settings replace the landscape outline's in setup.tcl; the rest stand.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 2,680 sites by 794 rows within the same 2.16 um margin (die 149.04 x
# 218.70 um, 32,594 um2). One more row would pass the die area goal.
set core_size           {144.720 214.380}

# Two tiers of two banks, banks 0 and 1 south and 2 and 3 north, with the
# bands of equal height south and north of the field.
set field_tiers         2
set south_band_share    0.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pins keep the landscape abstract's edges and its order within each
# edge. Each run of pins moves with what it serves: the west and east runs
# with the field edge that they stand beside, the lanes with the east end
# of their quarter of the lane stretch, the replies with the middle of the
# north edge. The landscape field ran from y 32.916 to 121.728 um.
unset -nocomplain pin_boundary
set pin_source            views/lamphuna_maa.lef
set pin_source_core       {214.272 144.720}
set pin_source_field      {32.916 121.728}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The ingress, configuration and scanner are steered to the west end of the
# south band, beside the request pins, where the open bus starts. Left to
# the placer they stood in bank 2's channel, and the region saved 0.8 mW at
# full load (run portrait-02).
set unit_regions        {control}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The bands are narrower and the channels about twice as wide as in the
# landscape, so each band takes four sets and each channel two columns of
# three, every point of the bands and channels within 25 um of a set.
set spare_reach         25
set spare_band_sets     4
set spare_channel_columns 2
