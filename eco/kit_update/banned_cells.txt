# written by eco/kit_update/banned_cells.py from the Liberty files that flow/settings.tcl reads; do not edit
# cell kind inputs
AOI211x1_ASAP7_75t_L aoi 4
AOI211x1_ASAP7_75t_R aoi 4
AOI211x1_ASAP7_75t_SL aoi 4
AOI21x1_ASAP7_75t_L aoi 3
AOI21x1_ASAP7_75t_R aoi 3
AOI21x1_ASAP7_75t_SL aoi 3
AOI22x1_ASAP7_75t_L aoi 4
AOI22x1_ASAP7_75t_R aoi 4
AOI22x1_ASAP7_75t_SL aoi 4
OAI21x1_ASAP7_75t_L oai 3
OAI21x1_ASAP7_75t_R oai 3
OAI21x1_ASAP7_75t_SL oai 3
OAI22x1_ASAP7_75t_L oai 4
OAI22x1_ASAP7_75t_R oai 4
OAI22x1_ASAP7_75t_SL oai 4
SDFHx1_ASAP7_75t_L scan_flop 4
SDFHx1_ASAP7_75t_R scan_flop 4
SDFHx1_ASAP7_75t_SL scan_flop 4
SDFLx1_ASAP7_75t_L scan_flop 4
SDFLx1_ASAP7_75t_R scan_flop 4
SDFLx1_ASAP7_75t_SL scan_flop 4
