include = ["signoff/zfe_top.limits.toml", "signoff/zfe_top.timing.toml"]
design = "designs/zfe_top.json"

[vars]
# The database judged; another stage can be named while working (-D top_db=routed_eco)
top_db = "final"

[files]
synth = "build/zfe_top/synth.v"
odb = "build/zfe_top/$top_db.odb"
gds = "build/zfe_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "zfe_slice"
lef = "build/zfe_slice/zfe_slice.lef"
gds = "build/zfe_slice/final.gds"
lib = { slow = "build/zfe_slice/zfe_slice_SS.lib", typical = "build/zfe_slice/zfe_slice_TT.lib", fast = "build/zfe_slice/zfe_slice_FF.lib" }

[power]
# Written by scripts/power/bump_sources.tcl: 21 x 4 bumps at 50.0 um pitch,
# pads 25.0 um square, a point at each crossing of the rail's M8 and M9 straps under a pad
sources.VDD = [
  ["M9", 18.489, 19.785], ["M9", 18.489, 26.035], ["M9", 18.489, 32.285], ["M9", 18.489, 38.535], ["M9", 24.739, 19.785], ["M9", 24.739, 26.035], ["M9", 24.739, 32.285], ["M9", 24.739, 38.535], ["M9", 37.239, 19.785], ["M9", 37.239, 26.035], ["M9", 37.239, 32.285], ["M9", 37.239, 38.535],
  ["M9", 18.489, 119.785], ["M9", 18.489, 126.035], ["M9", 18.489, 132.285], ["M9", 18.489, 138.535], ["M9", 24.739, 119.785], ["M9", 24.739, 126.035], ["M9", 24.739, 132.285], ["M9", 24.739, 138.535], ["M9", 37.239, 119.785], ["M9", 37.239, 126.035], ["M9", 37.239, 132.285], ["M9", 37.239, 138.535],
  ["M9", 68.489, 69.785], ["M9", 68.489, 76.035], ["M9", 68.489, 82.285], ["M9", 68.489, 88.535], ["M9", 74.739, 69.785], ["M9", 74.739, 76.035], ["M9", 74.739, 82.285], ["M9", 74.739, 88.535], ["M9", 87.239, 69.785], ["M9", 87.239, 76.035], ["M9", 87.239, 82.285], ["M9", 87.239, 88.535],
  ["M9", 68.489, 169.785], ["M9", 68.489, 176.035], ["M9", 68.489, 182.285], ["M9", 68.489, 188.535], ["M9", 74.739, 169.785], ["M9", 74.739, 176.035], ["M9", 74.739, 182.285], ["M9", 74.739, 188.535], ["M9", 87.239, 169.785], ["M9", 87.239, 176.035], ["M9", 87.239, 182.285], ["M9", 87.239, 188.535],
  ["M9", 118.489, 19.785], ["M9", 118.489, 26.035], ["M9", 118.489, 32.285], ["M9", 118.489, 38.535], ["M9", 124.739, 19.785], ["M9", 124.739, 26.035], ["M9", 124.739, 32.285], ["M9", 124.739, 38.535], ["M9", 137.239, 19.785], ["M9", 137.239, 26.035], ["M9", 137.239, 32.285], ["M9", 137.239, 38.535],
  ["M9", 118.489, 119.785], ["M9", 118.489, 126.035], ["M9", 118.489, 132.285], ["M9", 118.489, 138.535], ["M9", 124.739, 119.785], ["M9", 124.739, 126.035], ["M9", 124.739, 132.285], ["M9", 124.739, 138.535], ["M9", 137.239, 119.785], ["M9", 137.239, 126.035], ["M9", 137.239, 132.285], ["M9", 137.239, 138.535],
  ["M9", 168.489, 69.785], ["M9", 168.489, 76.035], ["M9", 168.489, 82.285], ["M9", 168.489, 88.535], ["M9", 174.739, 69.785], ["M9", 174.739, 76.035], ["M9", 174.739, 82.285], ["M9", 174.739, 88.535], ["M9", 187.239, 69.785], ["M9", 187.239, 76.035], ["M9", 187.239, 82.285], ["M9", 187.239, 88.535],
  ["M9", 168.489, 169.785], ["M9", 168.489, 176.035], ["M9", 168.489, 182.285], ["M9", 168.489, 188.535], ["M9", 174.739, 169.785], ["M9", 174.739, 176.035], ["M9", 174.739, 182.285], ["M9", 174.739, 188.535], ["M9", 187.239, 169.785], ["M9", 187.239, 176.035], ["M9", 187.239, 182.285], ["M9", 187.239, 188.535],
  ["M9", 218.489, 19.785], ["M9", 218.489, 26.035], ["M9", 218.489, 32.285], ["M9", 218.489, 38.535], ["M9", 224.739, 19.785], ["M9", 224.739, 26.035], ["M9", 224.739, 32.285], ["M9", 224.739, 38.535], ["M9", 237.239, 19.785], ["M9", 237.239, 26.035], ["M9", 237.239, 32.285], ["M9", 237.239, 38.535],
  ["M9", 218.489, 119.785], ["M9", 218.489, 126.035], ["M9", 218.489, 132.285], ["M9", 218.489, 138.535], ["M9", 224.739, 119.785], ["M9", 224.739, 126.035], ["M9", 224.739, 132.285], ["M9", 224.739, 138.535], ["M9", 237.239, 119.785], ["M9", 237.239, 126.035], ["M9", 237.239, 132.285], ["M9", 237.239, 138.535],
  ["M9", 268.489, 69.785], ["M9", 268.489, 76.035], ["M9", 268.489, 82.285], ["M9", 268.489, 88.535], ["M9", 274.739, 69.785], ["M9", 274.739, 76.035], ["M9", 274.739, 82.285], ["M9", 274.739, 88.535], ["M9", 287.239, 69.785], ["M9", 287.239, 76.035], ["M9", 287.239, 82.285], ["M9", 287.239, 88.535],
  ["M9", 268.489, 169.785], ["M9", 268.489, 176.035], ["M9", 268.489, 182.285], ["M9", 268.489, 188.535], ["M9", 274.739, 169.785], ["M9", 274.739, 176.035], ["M9", 274.739, 182.285], ["M9", 274.739, 188.535], ["M9", 287.239, 169.785], ["M9", 287.239, 176.035], ["M9", 287.239, 182.285], ["M9", 287.239, 188.535],
  ["M9", 318.489, 19.785], ["M9", 318.489, 26.035], ["M9", 318.489, 32.285], ["M9", 318.489, 38.535], ["M9", 324.739, 19.785], ["M9", 324.739, 26.035], ["M9", 324.739, 32.285], ["M9", 324.739, 38.535], ["M9", 337.239, 19.785], ["M9", 337.239, 26.035], ["M9", 337.239, 32.285], ["M9", 337.239, 38.535],
  ["M9", 318.489, 119.785], ["M9", 318.489, 126.035], ["M9", 318.489, 132.285], ["M9", 318.489, 138.535], ["M9", 324.739, 119.785], ["M9", 324.739, 126.035], ["M9", 324.739, 132.285], ["M9", 324.739, 138.535], ["M9", 337.239, 119.785], ["M9", 337.239, 126.035], ["M9", 337.239, 132.285], ["M9", 337.239, 138.535],
  ["M9", 368.489, 69.785], ["M9", 368.489, 76.035], ["M9", 368.489, 82.285], ["M9", 368.489, 88.535], ["M9", 374.739, 69.785], ["M9", 374.739, 76.035], ["M9", 374.739, 82.285], ["M9", 374.739, 88.535], ["M9", 387.239, 69.785], ["M9", 387.239, 76.035], ["M9", 387.239, 82.285], ["M9", 387.239, 88.535],
  ["M9", 368.489, 169.785], ["M9", 368.489, 176.035], ["M9", 368.489, 182.285], ["M9", 368.489, 188.535], ["M9", 374.739, 169.785], ["M9", 374.739, 176.035], ["M9", 374.739, 182.285], ["M9", 374.739, 188.535], ["M9", 387.239, 169.785], ["M9", 387.239, 176.035], ["M9", 387.239, 182.285], ["M9", 387.239, 188.535],
  ["M9", 418.489, 19.785], ["M9", 418.489, 26.035], ["M9", 418.489, 32.285], ["M9", 418.489, 38.535], ["M9", 424.739, 19.785], ["M9", 424.739, 26.035], ["M9", 424.739, 32.285], ["M9", 424.739, 38.535], ["M9", 437.239, 19.785], ["M9", 437.239, 26.035], ["M9", 437.239, 32.285], ["M9", 437.239, 38.535],
  ["M9", 418.489, 119.785], ["M9", 418.489, 126.035], ["M9", 418.489, 132.285], ["M9", 418.489, 138.535], ["M9", 424.739, 119.785], ["M9", 424.739, 126.035], ["M9", 424.739, 132.285], ["M9", 424.739, 138.535], ["M9", 437.239, 119.785], ["M9", 437.239, 126.035], ["M9", 437.239, 132.285], ["M9", 437.239, 138.535],
  ["M9", 468.489, 69.785], ["M9", 468.489, 76.035], ["M9", 468.489, 82.285], ["M9", 468.489, 88.535], ["M9", 474.739, 69.785], ["M9", 474.739, 76.035], ["M9", 474.739, 82.285], ["M9", 474.739, 88.535], ["M9", 487.239, 69.785], ["M9", 487.239, 76.035], ["M9", 487.239, 82.285], ["M9", 487.239, 88.535],
  ["M9", 468.489, 169.785], ["M9", 468.489, 176.035], ["M9", 468.489, 182.285], ["M9", 468.489, 188.535], ["M9", 474.739, 169.785], ["M9", 474.739, 176.035], ["M9", 474.739, 182.285], ["M9", 474.739, 188.535], ["M9", 487.239, 169.785], ["M9", 487.239, 176.035], ["M9", 487.239, 182.285], ["M9", 487.239, 188.535],
  ["M9", 518.489, 19.785], ["M9", 518.489, 26.035], ["M9", 518.489, 32.285], ["M9", 518.489, 38.535], ["M9", 524.739, 19.785], ["M9", 524.739, 26.035], ["M9", 524.739, 32.285], ["M9", 524.739, 38.535], ["M9", 537.239, 19.785], ["M9", 537.239, 26.035], ["M9", 537.239, 32.285], ["M9", 537.239, 38.535],
  ["M9", 518.489, 119.785], ["M9", 518.489, 126.035], ["M9", 518.489, 132.285], ["M9", 518.489, 138.535], ["M9", 524.739, 119.785], ["M9", 524.739, 126.035], ["M9", 524.739, 132.285], ["M9", 524.739, 138.535], ["M9", 537.239, 119.785], ["M9", 537.239, 126.035], ["M9", 537.239, 132.285], ["M9", 537.239, 138.535],
  ["M9", 568.489, 69.785], ["M9", 568.489, 76.035], ["M9", 568.489, 82.285], ["M9", 568.489, 88.535], ["M9", 574.739, 69.785], ["M9", 574.739, 76.035], ["M9", 574.739, 82.285], ["M9", 574.739, 88.535], ["M9", 587.239, 69.785], ["M9", 587.239, 76.035], ["M9", 587.239, 82.285], ["M9", 587.239, 88.535],
  ["M9", 568.489, 169.785], ["M9", 568.489, 176.035], ["M9", 568.489, 182.285], ["M9", 568.489, 188.535], ["M9", 574.739, 169.785], ["M9", 574.739, 176.035], ["M9", 574.739, 182.285], ["M9", 574.739, 188.535], ["M9", 587.239, 169.785], ["M9", 587.239, 176.035], ["M9", 587.239, 182.285], ["M9", 587.239, 188.535],
  ["M9", 618.489, 19.785], ["M9", 618.489, 26.035], ["M9", 618.489, 32.285], ["M9", 618.489, 38.535], ["M9", 624.739, 19.785], ["M9", 624.739, 26.035], ["M9", 624.739, 32.285], ["M9", 624.739, 38.535], ["M9", 637.239, 19.785], ["M9", 637.239, 26.035], ["M9", 637.239, 32.285], ["M9", 637.239, 38.535],
  ["M9", 618.489, 119.785], ["M9", 618.489, 126.035], ["M9", 618.489, 132.285], ["M9", 618.489, 138.535], ["M9", 624.739, 119.785], ["M9", 624.739, 126.035], ["M9", 624.739, 132.285], ["M9", 624.739, 138.535], ["M9", 637.239, 119.785], ["M9", 637.239, 126.035], ["M9", 637.239, 132.285], ["M9", 637.239, 138.535],
  ["M9", 668.489, 69.785], ["M9", 668.489, 76.035], ["M9", 668.489, 82.285], ["M9", 668.489, 88.535], ["M9", 674.739, 69.785], ["M9", 674.739, 76.035], ["M9", 674.739, 82.285], ["M9", 674.739, 88.535], ["M9", 687.239, 69.785], ["M9", 687.239, 76.035], ["M9", 687.239, 82.285], ["M9", 687.239, 88.535],
  ["M9", 668.489, 169.785], ["M9", 668.489, 176.035], ["M9", 668.489, 182.285], ["M9", 668.489, 188.535], ["M9", 674.739, 169.785], ["M9", 674.739, 176.035], ["M9", 674.739, 182.285], ["M9", 674.739, 188.535], ["M9", 687.239, 169.785], ["M9", 687.239, 176.035], ["M9", 687.239, 182.285], ["M9", 687.239, 188.535],
  ["M9", 718.489, 19.785], ["M9", 718.489, 26.035], ["M9", 718.489, 32.285], ["M9", 718.489, 38.535], ["M9", 724.739, 19.785], ["M9", 724.739, 26.035], ["M9", 724.739, 32.285], ["M9", 724.739, 38.535], ["M9", 737.239, 19.785], ["M9", 737.239, 26.035], ["M9", 737.239, 32.285], ["M9", 737.239, 38.535],
  ["M9", 718.489, 119.785], ["M9", 718.489, 126.035], ["M9", 718.489, 132.285], ["M9", 718.489, 138.535], ["M9", 724.739, 119.785], ["M9", 724.739, 126.035], ["M9", 724.739, 132.285], ["M9", 724.739, 138.535], ["M9", 737.239, 119.785], ["M9", 737.239, 126.035], ["M9", 737.239, 132.285], ["M9", 737.239, 138.535],
  ["M9", 768.489, 69.785], ["M9", 768.489, 76.035], ["M9", 768.489, 82.285], ["M9", 768.489, 88.535], ["M9", 774.739, 69.785], ["M9", 774.739, 76.035], ["M9", 774.739, 82.285], ["M9", 774.739, 88.535], ["M9", 787.239, 69.785], ["M9", 787.239, 76.035], ["M9", 787.239, 82.285], ["M9", 787.239, 88.535],
  ["M9", 768.489, 169.785], ["M9", 768.489, 176.035], ["M9", 768.489, 182.285], ["M9", 768.489, 188.535], ["M9", 774.739, 169.785], ["M9", 774.739, 176.035], ["M9", 774.739, 182.285], ["M9", 774.739, 188.535], ["M9", 787.239, 169.785], ["M9", 787.239, 176.035], ["M9", 787.239, 182.285], ["M9", 787.239, 188.535],
  ["M9", 818.489, 19.785], ["M9", 818.489, 26.035], ["M9", 818.489, 32.285], ["M9", 818.489, 38.535], ["M9", 824.739, 19.785], ["M9", 824.739, 26.035], ["M9", 824.739, 32.285], ["M9", 824.739, 38.535], ["M9", 837.239, 19.785], ["M9", 837.239, 26.035], ["M9", 837.239, 32.285], ["M9", 837.239, 38.535],
  ["M9", 818.489, 119.785], ["M9", 818.489, 126.035], ["M9", 818.489, 132.285], ["M9", 818.489, 138.535], ["M9", 824.739, 119.785], ["M9", 824.739, 126.035], ["M9", 824.739, 132.285], ["M9", 824.739, 138.535], ["M9", 837.239, 119.785], ["M9", 837.239, 126.035], ["M9", 837.239, 132.285], ["M9", 837.239, 138.535],
  ["M9", 868.489, 69.785], ["M9", 868.489, 76.035], ["M9", 868.489, 82.285], ["M9", 868.489, 88.535], ["M9", 874.739, 69.785], ["M9", 874.739, 76.035], ["M9", 874.739, 82.285], ["M9", 874.739, 88.535], ["M9", 887.239, 69.785], ["M9", 887.239, 76.035], ["M9", 887.239, 82.285], ["M9", 887.239, 88.535],
  ["M9", 868.489, 169.785], ["M9", 868.489, 176.035], ["M9", 868.489, 182.285], ["M9", 868.489, 188.535], ["M9", 874.739, 169.785], ["M9", 874.739, 176.035], ["M9", 874.739, 182.285], ["M9", 874.739, 188.535], ["M9", 887.239, 169.785], ["M9", 887.239, 176.035], ["M9", 887.239, 182.285], ["M9", 887.239, 188.535],
  ["M9", 918.489, 19.785], ["M9", 918.489, 26.035], ["M9", 918.489, 32.285], ["M9", 918.489, 38.535], ["M9", 924.739, 19.785], ["M9", 924.739, 26.035], ["M9", 924.739, 32.285], ["M9", 924.739, 38.535], ["M9", 937.239, 19.785], ["M9", 937.239, 26.035], ["M9", 937.239, 32.285], ["M9", 937.239, 38.535],
  ["M9", 918.489, 119.785], ["M9", 918.489, 126.035], ["M9", 918.489, 132.285], ["M9", 918.489, 138.535], ["M9", 924.739, 119.785], ["M9", 924.739, 126.035], ["M9", 924.739, 132.285], ["M9", 924.739, 138.535], ["M9", 937.239, 119.785], ["M9", 937.239, 126.035], ["M9", 937.239, 132.285], ["M9", 937.239, 138.535],
  ["M9", 968.489, 69.785], ["M9", 968.489, 76.035], ["M9", 968.489, 82.285], ["M9", 968.489, 88.535], ["M9", 974.739, 69.785], ["M9", 974.739, 76.035], ["M9", 974.739, 82.285], ["M9", 974.739, 88.535], ["M9", 987.239, 69.785], ["M9", 987.239, 76.035], ["M9", 987.239, 82.285], ["M9", 987.239, 88.535],
  ["M9", 968.489, 169.785], ["M9", 968.489, 176.035], ["M9", 968.489, 182.285], ["M9", 968.489, 188.535], ["M9", 974.739, 169.785], ["M9", 974.739, 176.035], ["M9", 974.739, 182.285], ["M9", 974.739, 188.535], ["M9", 987.239, 169.785], ["M9", 987.239, 176.035], ["M9", 987.239, 182.285], ["M9", 987.239, 188.535],
  ["M9", 1018.489, 19.785], ["M9", 1018.489, 26.035], ["M9", 1018.489, 32.285], ["M9", 1018.489, 38.535], ["M9", 1024.739, 19.785], ["M9", 1024.739, 26.035], ["M9", 1024.739, 32.285], ["M9", 1024.739, 38.535], ["M9", 1037.239, 19.785], ["M9", 1037.239, 26.035], ["M9", 1037.239, 32.285], ["M9", 1037.239, 38.535],
  ["M9", 1018.489, 119.785], ["M9", 1018.489, 126.035], ["M9", 1018.489, 132.285], ["M9", 1018.489, 138.535], ["M9", 1024.739, 119.785], ["M9", 1024.739, 126.035], ["M9", 1024.739, 132.285], ["M9", 1024.739, 138.535], ["M9", 1037.239, 119.785], ["M9", 1037.239, 126.035], ["M9", 1037.239, 132.285], ["M9", 1037.239, 138.535],
]
sources.VSS = [
  ["M9", 21.614, 66.660], ["M9", 21.614, 72.910], ["M9", 21.614, 79.160], ["M9", 21.614, 85.410], ["M9", 40.364, 66.660], ["M9", 40.364, 72.910], ["M9", 40.364, 79.160], ["M9", 40.364, 85.410],
  ["M9", 21.614, 166.660], ["M9", 21.614, 172.910], ["M9", 21.614, 179.160], ["M9", 21.614, 185.410], ["M9", 40.364, 166.660], ["M9", 40.364, 172.910], ["M9", 40.364, 179.160], ["M9", 40.364, 185.410],
  ["M9", 71.614, 16.660], ["M9", 71.614, 22.910], ["M9", 71.614, 29.160], ["M9", 71.614, 35.410], ["M9", 90.364, 16.660], ["M9", 90.364, 22.910], ["M9", 90.364, 29.160], ["M9", 90.364, 35.410],
  ["M9", 71.614, 116.660], ["M9", 71.614, 122.910], ["M9", 71.614, 129.160], ["M9", 71.614, 135.410], ["M9", 90.364, 116.660], ["M9", 90.364, 122.910], ["M9", 90.364, 129.160], ["M9", 90.364, 135.410],
  ["M9", 121.614, 66.660], ["M9", 121.614, 72.910], ["M9", 121.614, 79.160], ["M9", 121.614, 85.410], ["M9", 140.364, 66.660], ["M9", 140.364, 72.910], ["M9", 140.364, 79.160], ["M9", 140.364, 85.410],
  ["M9", 121.614, 166.660], ["M9", 121.614, 172.910], ["M9", 121.614, 179.160], ["M9", 121.614, 185.410], ["M9", 140.364, 166.660], ["M9", 140.364, 172.910], ["M9", 140.364, 179.160], ["M9", 140.364, 185.410],
  ["M9", 171.614, 16.660], ["M9", 171.614, 22.910], ["M9", 171.614, 29.160], ["M9", 171.614, 35.410], ["M9", 190.364, 16.660], ["M9", 190.364, 22.910], ["M9", 190.364, 29.160], ["M9", 190.364, 35.410],
  ["M9", 171.614, 116.660], ["M9", 171.614, 122.910], ["M9", 171.614, 129.160], ["M9", 171.614, 135.410], ["M9", 190.364, 116.660], ["M9", 190.364, 122.910], ["M9", 190.364, 129.160], ["M9", 190.364, 135.410],
  ["M9", 221.614, 66.660], ["M9", 221.614, 72.910], ["M9", 221.614, 79.160], ["M9", 221.614, 85.410], ["M9", 240.364, 66.660], ["M9", 240.364, 72.910], ["M9", 240.364, 79.160], ["M9", 240.364, 85.410],
  ["M9", 221.614, 166.660], ["M9", 221.614, 172.910], ["M9", 221.614, 179.160], ["M9", 221.614, 185.410], ["M9", 240.364, 166.660], ["M9", 240.364, 172.910], ["M9", 240.364, 179.160], ["M9", 240.364, 185.410],
  ["M9", 271.614, 16.660], ["M9", 271.614, 22.910], ["M9", 271.614, 29.160], ["M9", 271.614, 35.410], ["M9", 290.364, 16.660], ["M9", 290.364, 22.910], ["M9", 290.364, 29.160], ["M9", 290.364, 35.410],
  ["M9", 271.614, 116.660], ["M9", 271.614, 122.910], ["M9", 271.614, 129.160], ["M9", 271.614, 135.410], ["M9", 290.364, 116.660], ["M9", 290.364, 122.910], ["M9", 290.364, 129.160], ["M9", 290.364, 135.410],
  ["M9", 321.614, 66.660], ["M9", 321.614, 72.910], ["M9", 321.614, 79.160], ["M9", 321.614, 85.410], ["M9", 340.364, 66.660], ["M9", 340.364, 72.910], ["M9", 340.364, 79.160], ["M9", 340.364, 85.410],
  ["M9", 321.614, 166.660], ["M9", 321.614, 172.910], ["M9", 321.614, 179.160], ["M9", 321.614, 185.410], ["M9", 340.364, 166.660], ["M9", 340.364, 172.910], ["M9", 340.364, 179.160], ["M9", 340.364, 185.410],
  ["M9", 371.614, 16.660], ["M9", 371.614, 22.910], ["M9", 371.614, 29.160], ["M9", 371.614, 35.410], ["M9", 390.364, 16.660], ["M9", 390.364, 22.910], ["M9", 390.364, 29.160], ["M9", 390.364, 35.410],
  ["M9", 371.614, 116.660], ["M9", 371.614, 122.910], ["M9", 371.614, 129.160], ["M9", 371.614, 135.410], ["M9", 390.364, 116.660], ["M9", 390.364, 122.910], ["M9", 390.364, 129.160], ["M9", 390.364, 135.410],
  ["M9", 421.614, 66.660], ["M9", 421.614, 72.910], ["M9", 421.614, 79.160], ["M9", 421.614, 85.410], ["M9", 440.364, 66.660], ["M9", 440.364, 72.910], ["M9", 440.364, 79.160], ["M9", 440.364, 85.410],
  ["M9", 421.614, 166.660], ["M9", 421.614, 172.910], ["M9", 421.614, 179.160], ["M9", 421.614, 185.410], ["M9", 440.364, 166.660], ["M9", 440.364, 172.910], ["M9", 440.364, 179.160], ["M9", 440.364, 185.410],
  ["M9", 471.614, 16.660], ["M9", 471.614, 22.910], ["M9", 471.614, 29.160], ["M9", 471.614, 35.410], ["M9", 490.364, 16.660], ["M9", 490.364, 22.910], ["M9", 490.364, 29.160], ["M9", 490.364, 35.410],
  ["M9", 471.614, 116.660], ["M9", 471.614, 122.910], ["M9", 471.614, 129.160], ["M9", 471.614, 135.410], ["M9", 490.364, 116.660], ["M9", 490.364, 122.910], ["M9", 490.364, 129.160], ["M9", 490.364, 135.410],
  ["M9", 521.614, 66.660], ["M9", 521.614, 72.910], ["M9", 521.614, 79.160], ["M9", 521.614, 85.410], ["M9", 540.364, 66.660], ["M9", 540.364, 72.910], ["M9", 540.364, 79.160], ["M9", 540.364, 85.410],
  ["M9", 521.614, 166.660], ["M9", 521.614, 172.910], ["M9", 521.614, 179.160], ["M9", 521.614, 185.410], ["M9", 540.364, 166.660], ["M9", 540.364, 172.910], ["M9", 540.364, 179.160], ["M9", 540.364, 185.410],
  ["M9", 571.614, 16.660], ["M9", 571.614, 22.910], ["M9", 571.614, 29.160], ["M9", 571.614, 35.410], ["M9", 590.364, 16.660], ["M9", 590.364, 22.910], ["M9", 590.364, 29.160], ["M9", 590.364, 35.410],
  ["M9", 571.614, 116.660], ["M9", 571.614, 122.910], ["M9", 571.614, 129.160], ["M9", 571.614, 135.410], ["M9", 590.364, 116.660], ["M9", 590.364, 122.910], ["M9", 590.364, 129.160], ["M9", 590.364, 135.410],
  ["M9", 621.614, 66.660], ["M9", 621.614, 72.910], ["M9", 621.614, 79.160], ["M9", 621.614, 85.410], ["M9", 640.364, 66.660], ["M9", 640.364, 72.910], ["M9", 640.364, 79.160], ["M9", 640.364, 85.410],
  ["M9", 621.614, 166.660], ["M9", 621.614, 172.910], ["M9", 621.614, 179.160], ["M9", 621.614, 185.410], ["M9", 640.364, 166.660], ["M9", 640.364, 172.910], ["M9", 640.364, 179.160], ["M9", 640.364, 185.410],
  ["M9", 671.614, 16.660], ["M9", 671.614, 22.910], ["M9", 671.614, 29.160], ["M9", 671.614, 35.410], ["M9", 690.364, 16.660], ["M9", 690.364, 22.910], ["M9", 690.364, 29.160], ["M9", 690.364, 35.410],
  ["M9", 671.614, 116.660], ["M9", 671.614, 122.910], ["M9", 671.614, 129.160], ["M9", 671.614, 135.410], ["M9", 690.364, 116.660], ["M9", 690.364, 122.910], ["M9", 690.364, 129.160], ["M9", 690.364, 135.410],
  ["M9", 721.614, 66.660], ["M9", 721.614, 72.910], ["M9", 721.614, 79.160], ["M9", 721.614, 85.410], ["M9", 740.364, 66.660], ["M9", 740.364, 72.910], ["M9", 740.364, 79.160], ["M9", 740.364, 85.410],
  ["M9", 721.614, 166.660], ["M9", 721.614, 172.910], ["M9", 721.614, 179.160], ["M9", 721.614, 185.410], ["M9", 740.364, 166.660], ["M9", 740.364, 172.910], ["M9", 740.364, 179.160], ["M9", 740.364, 185.410],
  ["M9", 771.614, 16.660], ["M9", 771.614, 22.910], ["M9", 771.614, 29.160], ["M9", 771.614, 35.410], ["M9", 790.364, 16.660], ["M9", 790.364, 22.910], ["M9", 790.364, 29.160], ["M9", 790.364, 35.410],
  ["M9", 771.614, 116.660], ["M9", 771.614, 122.910], ["M9", 771.614, 129.160], ["M9", 771.614, 135.410], ["M9", 790.364, 116.660], ["M9", 790.364, 122.910], ["M9", 790.364, 129.160], ["M9", 790.364, 135.410],
  ["M9", 821.614, 66.660], ["M9", 821.614, 72.910], ["M9", 821.614, 79.160], ["M9", 821.614, 85.410], ["M9", 840.364, 66.660], ["M9", 840.364, 72.910], ["M9", 840.364, 79.160], ["M9", 840.364, 85.410],
  ["M9", 821.614, 166.660], ["M9", 821.614, 172.910], ["M9", 821.614, 179.160], ["M9", 821.614, 185.410], ["M9", 840.364, 166.660], ["M9", 840.364, 172.910], ["M9", 840.364, 179.160], ["M9", 840.364, 185.410],
  ["M9", 871.614, 16.660], ["M9", 871.614, 22.910], ["M9", 871.614, 29.160], ["M9", 871.614, 35.410], ["M9", 890.364, 16.660], ["M9", 890.364, 22.910], ["M9", 890.364, 29.160], ["M9", 890.364, 35.410],
  ["M9", 871.614, 116.660], ["M9", 871.614, 122.910], ["M9", 871.614, 129.160], ["M9", 871.614, 135.410], ["M9", 890.364, 116.660], ["M9", 890.364, 122.910], ["M9", 890.364, 129.160], ["M9", 890.364, 135.410],
  ["M9", 921.614, 66.660], ["M9", 921.614, 72.910], ["M9", 921.614, 79.160], ["M9", 921.614, 85.410], ["M9", 940.364, 66.660], ["M9", 940.364, 72.910], ["M9", 940.364, 79.160], ["M9", 940.364, 85.410],
  ["M9", 921.614, 166.660], ["M9", 921.614, 172.910], ["M9", 921.614, 179.160], ["M9", 921.614, 185.410], ["M9", 940.364, 166.660], ["M9", 940.364, 172.910], ["M9", 940.364, 179.160], ["M9", 940.364, 185.410],
  ["M9", 971.614, 16.660], ["M9", 971.614, 22.910], ["M9", 971.614, 29.160], ["M9", 971.614, 35.410], ["M9", 990.364, 16.660], ["M9", 990.364, 22.910], ["M9", 990.364, 29.160], ["M9", 990.364, 35.410],
  ["M9", 971.614, 116.660], ["M9", 971.614, 122.910], ["M9", 971.614, 129.160], ["M9", 971.614, 135.410], ["M9", 990.364, 116.660], ["M9", 990.364, 122.910], ["M9", 990.364, 129.160], ["M9", 990.364, 135.410],
  ["M9", 1021.614, 66.660], ["M9", 1021.614, 72.910], ["M9", 1021.614, 79.160], ["M9", 1021.614, 85.410], ["M9", 1040.364, 66.660], ["M9", 1040.364, 72.910], ["M9", 1040.364, 79.160], ["M9", 1040.364, 85.410],
  ["M9", 1021.614, 166.660], ["M9", 1021.614, 172.910], ["M9", 1021.614, 179.160], ["M9", 1021.614, 185.410], ["M9", 1040.364, 166.660], ["M9", 1040.364, 172.910], ["M9", 1040.364, 179.160], ["M9", 1040.364, 185.410],
]
