# Obstruction across the first reserved met4 tracks
# The rectangle spans x = 0 to 20 um in the die's bottom margin, across the tracks at 0.46, 4.14, 7.82,
# 11.5, 15.18 and 18.86 um, so the check must find it in their corridors.
/^  OBS$/,/^  END$/{
/^    LAYER met4 ;$/a\
      RECT  0 0 20 2 ;
}
