# Lane partition, release 2.3: the write line ECO on release 2.2's routed lane, held to the
# specification's 1.1 GHz limits
include = ["signoff/mrdb_lane.limits.toml", "signoff/mrdb_lane.ports_8800.toml", "signoff/mrdb_lane.common.toml"]
design = "designs/mrdb_lane_eco23_8800.json"

[files]
synth = "build/mrdb_lane_eco23/synth/mrdb_lane.v"
def = "build/mrdb_lane_eco23/final/mrdb_lane.def"
gds = "build/mrdb_lane_eco23/final/mrdb_lane.gds"

[[mode]]
name = "mr"
sdc = ["constraints/mrdb_lane_mr_9600_at_8800.sdc"]

[[mode]]
name = "1n"
sdc = ["constraints/mrdb_lane_1n_9600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrdb_lane_shift_9600.sdc"]

[frozen]
start = "build/mrdb_lane_eco22/final/mrdb_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old cones of the write lines' rank address registers, which the new cones replace (the list is the stage's own, in eco/reports/eco.txt); it adds no flop"
except = [
  "_22267_",
  "_22268_",
  "_22269_",
  "_22270_",
  "_22271_",
  "_22272_",
  "_22273_",
  "_22274_",
  "_22275_",
  "_22276_",
  "_22277_",
  "_22278_",
  "_22279_",
  "_22280_",
  "_22281_",
  "_22282_",
  "_22283_",
  "_22284_",
  "_22285_",
  "_22286_",
  "_22287_",
  "_22288_",
  "_22289_",
  "_22766_",
  "_22767_",
  "_22768_",
  "_22769_",
  "_22770_",
  "_22771_",
  "_22772_",
  "_22773_",
  "_22774_",
  "_22775_",
  "_22776_",
  "_22777_",
  "_22778_",
  "_22779_",
  "_22780_",
  "_22781_",
  "_22782_",
  "_22783_",
  "_22784_",
  "_22785_",
  "_22786_",
  "_22787_",
  "_22788_",
  "_22789_",
  "_22790_",
  "_22791_",
  "_22792_",
  "_22793_",
  "_22794_",
  "_22795_",
  "_22796_",
  "_22797_",
  "_22798_",
  "_22799_",
  "_22800_",
  "_22801_",
  "_22802_",
  "_22803_",
  "_22804_",
  "_22805_",
  "_22806_",
  "_22807_",
  "_22808_",
  "_22809_",
  "_22810_",
  "_22811_",
  "_22812_",
  "_22813_",
  "_22814_",
  "_22815_",
  "_22816_",
  "_22817_",
  "_22818_",
  "_22819_",
  "_22820_",
  "_22821_",
  "_22822_",
  "_22823_",
  "_22824_",
  "_22825_",
  "_22826_",
  "_22827_",
  "_22828_",
  "_22829_",
  "_22830_",
  "_22831_",
  "_22832_",
  "_22833_",
  "_22834_",
  "_22835_",
  "_22836_",
  "_22837_",
  "_22838_",
  "_22839_",
  "_22840_",
  "_22841_",
  "_22842_",
  "_22843_",
  "_22844_",
  "_22845_",
  "_22846_",
  "_22847_",
  "_22848_",
  "_22849_",
  "_22850_",
  "_22851_",
  "_22852_",
  "_22853_",
  "_22854_",
  "_22855_",
  "_22856_",
  "_22857_",
  "_22858_",
  "_22859_",
  "_22860_",
  "_22861_",
  "_22862_",
  "_22863_",
  "_22864_",
  "_22865_",
  "_22866_",
  "_22867_",
  "_22868_",
  "_22869_",
  "_22870_",
  "_22928_",
  "_22929_",
  "_22930_",
  "_22931_",
  "_22932_",
  "_22933_",
  "_22934_",
  "_22935_",
  "_22936_",
  "_22937_",
  "_22938_",
  "_22939_",
  "_22940_",
  "_22941_",
  "_22942_",
  "_22943_",
  "_22944_",
  "_22945_",
  "_22946_",
  "_22947_",
  "_22948_",
  "_22949_",
  "_22950_",
  "_22951_",
  "_22952_",
  "_22953_",
  "_22954_",
  "_22955_",
  "_22956_",
  "_22957_",
  "_22958_",
  "_22959_",
  "_22960_",
  "_22961_",
  "_22962_",
  "_22963_",
  "_22964_",
  "_22965_",
  "_22966_",
  "_22967_",
  "_22968_",
  "_22969_",
  "_22970_",
  "_22971_",
  "_22972_",
  "_22973_",
  "_22974_",
  "_22975_",
  "_22976_",
  "_22977_",
  "_22978_",
  "_22979_",
  "_22980_",
  "_22981_",
  "_22982_",
  "_22983_",
  "_22984_",
  "_22985_",
  "_22986_",
  "_22987_",
  "_22988_",
  "_22989_",
  "_22990_",
  "_22991_",
  "_22992_",
  "_22993_",
  "_22994_",
  "_22995_",
  "_22996_",
  "_22997_",
  "_22998_",
  "_22999_",
  "_23000_",
  "_23001_",
  "_23002_",
  "_23003_",
  "_23004_",
  "_23005_",
  "_23006_",
  "_23007_",
  "_23008_"
]

# Targets of the ECO
# The patch stays the size that synthesis gives the new cones (290 cells)
# with a few repair buffers, no release cell changes its size, and only the
# nets of new or removed cells change: the stage's wire check counts 338
# added, 257 removed and 243 rerouted or reconnected. At
# 1.1 GHz the lane's worst path stays release 2.2's, from core_rst_n, so the
# lane keeps the ECO target of release 2.2, 15 ps, and its 7.36 mW.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 850

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "power_mw"
max = 7.4
