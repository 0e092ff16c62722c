# M7 tracks of ulc_top
# One M7 track in three stays free for the chip's route-over: of each three
# tracks at 0.064 um, the third (x = 0.144 + 0.192 k) is taken out, so the
# router never uses it.
set m7 [[[ord::get_db] getTech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset 0.016 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
