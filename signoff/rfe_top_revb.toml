include = "signoff/rfe_top.limits.toml"
name = "rfe_top-revb"
design = "design.json"

# lite_clk is clk divided by two, its rising edges on alternate rising edges of clk (Integration notes, Clocks and
# resets), and every path between them is timed as synchronous.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/rfe_top/synth/1_synth.v"
odb = "build/rfe_top_revb/final/6_final.odb"
gds = "build/rfe_top_revb/final/6_final.gds"

[frozen]
start = "build/rfe_top/final/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The start cells that the ECO run on top-26, the clean clone's rebuild, listed by eco/moved_cells.tcl from its two layouts (the ECO's own list left out 28 resized cells turned in place) moved or turned (675), written by eco/frozen_except.py
except = [
  "_21679_", "_21771_", "_21836_", "_21870_", "_21880_", "_21882_", "_21883_", "_21892_", "_21894_", "_21914_",
  "_21930_", "_21931_", "_21942_", "_21945_", "_21957_", "_21958_", "_21959_", "_21961_", "_21973_", "_22201_",
  "_22263_", "_22570_", "_22692_", "_22706_", "_22741_", "place26696", "place32666", "place26567", "place26553",
  "place26552", "_23617_", "_23717_", "_24953_", "_25009_", "_25318_", "_25624_", "_25633_", "_25723_", "_25743_",
  "_25762_", "_25813_", "_25872_", "_25952_", "_25966_", "_25973_", "_26072_", "_26155_", "_26159_", "_26864_",
  "_26875_", "_26878_", "_26904_", "_27540_", "_27946_", "_27953_", "_28535_", "_28555_", "_28631_", "_28635_",
  "_32083_", "output371", "output370", "place34318", "_34925_", "_34926_", "_34953_", "_34958_", "_35034_",
  "_35076_", "_35134_", "_39456_", "_39514_", "_39562_", "_39770_", "place26940", "place26952", "place26956",
  "place30217", "place26997", "place27021", "place27025", "place27029", "place27048", "place27100", "place27154",
  "place27163", "place27540", "place27472", "place27324", "place27781", "place27782", "place27621", "place27635",
  "place27327", "place27333", "place27840", "place27957", "place28082", "place28079", "place28051", "place28076",
  "place28091", "place28255", "place28177", "place27580", "place28228", "place28235", "place28237", "place28238",
  "place28246", "place28251", "place27932", "place28273", "place28280", "place28282", "place28283", "place28213",
  "place28306", "wire37336", "place28698", "place29520", "place27826", "place28963", "place27874", "place27876",
  "place27909", "place29077", "place29109", "place29114", "place29203", "place29185", "place29420", "place29458",
  "place29743", "place29766", "place29811", "place29870", "place29914", "place29947", "place29950", "place32629",
  "place32626", "place30302", "place30309", "place32497", "place32805", "place32841", "place32821", "place33081",
  "place33695", "place34341", "place34342", "place34228", "place34216", "place34363", "place34364", "place33180",
  "place33160", "place34291", "place34255", "place32908", "place33791", "place33747", "place32892", "place34173",
  "place33203", "place33208", "place33215", "place33220", "place33213", "place33234", "place33254", "place33304",
  "place33314", "place33329", "place33344", "place33352", "place30483", "place33364", "place33389", "place33399",
  "place33414", "place30524", "place32853", "place32844", "place32860", "place32852", "place32961", "place32960",
  "place32956", "place30650", "place30683", "place30703", "place31729", "place31677", "place31640", "place31634",
  "place31630", "place31616", "place30136", "place30868", "place30883", "place30888", "place30190", "place27548",
  "place30150", "place30127", "place31033", "place28272", "place27982", "place31036", "place31048", "place31076",
  "place31099", "place31101", "place31100", "place31133", "place31151", "place31162", "place31182", "place31232",
  "place31233", "place31240", "place31254", "place31261", "place31289", "place31303", "wire36523", "place31329",
  "place31354", "place31373", "place31377", "place31413", "place31408", "place31415", "place31416", "place31587",
  "place31474", "place31543", "place31551", "place31557", "place31582", "place31589", "place31594", "place31638",
  "place31642", "place31641", "place31648", "place31650", "place31654", "place31656", "place31658", "place31660",
  "place31662", "place31668", "place31670", "place31675", "place31682", "place31686", "place31694", "place31698",
  "place31700", "place31706", "place31707", "place31710", "place31711", "place31714", "place31740", "place31754",
  "place31762", "place31764", "place31782", "place31792", "place31798", "place31800", "place31804", "place31812",
  "place31816", "place31828", "place31887", "place31941", "place31943", "place31961", "wire35972", "place32003",
  "place32073", "place32167", "place32177", "place32180", "place32192", "place32201", "wire35797", "place32216",
  "wire35791", "place32237", "place32243", "place32281", "wire35742", "place32335", "place32346", "place32373",
  "place32387", "place32393", "place32418", "place32419", "place30187", "place30993", "place30991", "place30873",
  "place30891", "place30433", "place30291", "place30303", "place30301", "place32660", "place30324", "place30334",
  "place30335", "place30331", "place30340", "place30342", "place30870", "place30996", "place31061", "place31074",
  "place31342", "place31366", "place32739", "place32753", "place32757", "place32768", "place32782", "place32783",
  "place32785", "place32797", "place32818", "place32820", "place32833", "place32842", "place32862", "place32882",
  "place32953", "place32957", "place32962", "place32963", "place32972", "place32988", "place33018", "place33036",
  "place33066", "place33131", "place33095", "place33126", "place33123", "place33108", "place33162", "place33172",
  "place33196", "place33201", "place33221", "place33222", "place33240", "place33266", "place33276", "place33291",
  "place33295", "place33320", "place33330", "place33386", "place33430", "place31558", "place33448", "place31835",
  "place31860", "place31457", "place33547", "place33561", "place31501", "place31513", "place31509", "place31517",
  "place31533", "place31572", "place31570", "place31564", "place31605", "place31580", "place32065", "place32071",
  "place32126", "place33604", "place32174", "place32223", "place32210", "place32235", "place32229", "place32234",
  "place32246", "place32252", "place32276", "place32277", "place33637", "place33665", "place32390", "place32161",
  "place33682", "place33688", "place28964", "place28244", "wire37335", "place33787", "place33789", "place28962",
  "place29254", "place29650", "place29454", "place29297", "place28081", "place34007", "place29291", "place29238",
  "place30035", "place34079", "place27891", "place27915", "place27343", "place27330", "place27854", "place27882",
  "place27881", "place27286", "place27285", "place34142", "place34165", "place26706", "place26697", "place26691",
  "place26684", "place34187", "place26671", "wire34519", "place34246", "place34257", "place26530", "place26536",
  "place26571", "place26572", "place27186", "place34292", "place27067", "place27059", "place34349", "place34404",
  "place34327", "place34345", "place34368", "place34376", "place34314", "place34382", "place26516", "place32684",
  "place32687", "place32940", "place32938", "place33112", "place33116", "place33118", "place33124", "place33134",
  "place34093", "place34275", "place34398", "place34330", "place34322", "place34392", "place34388", "place34319",
  "hold38657", "hold38716", "hold38740", "hold38773", "hold38786", "hold38815", "hold38819", "hold38844",
  "hold38967", "hold39201", "wire41741", "wire41707", "wire41698", "wire41556", "wire41551", "load_slew41532",
  "wire41491", "wire41489", "load_slew41394", "wire41367", "wire41362", "wire41361", "wire41359", "wire41326",
  "wire41325", "wire41281", "wire41267", "wire41253", "wire41231", "wire41213", "wire41140", "wire41137",
  "wire40903", "wire40901", "wire40895", "clone43608", "wire43507", "wire43504", "wire43499", "load_slew43456",
  "wire43447", "wire43446", "wire43445", "wire43444", "wire43441", "wire43437", "wire43436", "load_slew43432",
  "wire43416", "wire43411", "wire43410", "wire43409", "wire43408", "wire43407", "wire43406", "wire43404",
  "wire43402", "wire43401", "wire43399", "wire43397", "wire43395", "wire43393", "wire43387", "wire43385",
  "wire43383", "wire43381", "wire43379", "wire43377", "wire43375", "wire43369", "wire43367", "wire43365",
  "wire43363", "wire43361", "wire43353", "wire43351", "wire43345", "wire43337", "wire43336", "wire43332",
  "wire43330", "wire43328", "wire43326", "wire43312", "wire43308", "wire43299", "wire43295", "wire43291",
  "wire43285", "wire43283", "wire43279", "wire43275", "wire43273", "wire43271", "wire43269", "wire43267",
  "wire43261", "wire43259", "wire43245", "wire43239", "wire43237", "wire43233", "wire43229", "wire43225",
  "wire43221", "wire43219", "wire43217", "wire43215", "wire43213", "wire43211", "wire43207", "wire43205",
  "wire43201", "wire43199", "wire43193", "wire43191", "wire43189", "wire43187", "wire43185", "wire43183",
  "wire43181", "wire43179", "wire43177", "wire43175", "wire43173", "wire43170", "wire43168", "wire43166",
  "wire43164", "wire43154", "wire43152", "wire43151", "wire43145", "wire43130", "wire43115", "wire43109",
  "wire43105", "wire43103", "wire43101", "wire43097", "wire43093", "wire43091", "wire43089", "wire43085",
  "wire43083", "wire43081", "wire43073", "wire43071", "wire43069", "wire43065", "wire43059", "wire43057",
  "wire43053", "wire43037", "wire43033", "wire43031", "wire43027", "wire43023", "wire43021", "wire43017",
  "wire43015", "wire43013", "wire43011", "wire43002", "wire43000", "wire42996", "wire42973", "wire42972",
  "wire42970", "wire42967", "wire42953", "wire42952", "wire42950", "wire42949", "wire42947", "wire42943",
  "wire42941", "wire42935", "wire42930", "wire42913", "wire42911", "wire42910", "wire42904", "wire42900",
  "wire42897", "wire42885", "wire42881", "wire42876", "wire42875", "wire42872", "wire42870", "wire42869",
  "wire42858", "wire42856", "wire42851", "wire42844", "wire42834", "wire42833",
]
reason = "legalizing revision B's new and resized cells moved or turned these 675 start cells, which the ECO stage records; every other unchanged start cell stayed locked"

# Feed points as the specification's Power section states them: a bump every 50 um for each rail, the points on
# the rail's M9 straps under each 16 um pad. Generated by flow/bump_sources.py from the top's floorplan.
[power]
sources.VDD = [["M9", 19.640, 4.500], ["M9", 19.640, 8.500], ["M9", 19.640, 12.500], ["M9", 19.640, 16.500], ["M9", 19.640, 20.500], ["M9", 13.390, 4.500], ["M9", 13.390, 8.500], ["M9", 13.390, 12.500], ["M9", 13.390, 16.500], ["M9", 13.390, 20.500], ["M9", 7.140, 4.500], ["M9", 7.140, 8.500], ["M9", 7.140, 12.500], ["M9", 7.140, 16.500], ["M9", 7.140, 20.500], ["M9", 19.640, 54.500], ["M9", 19.640, 58.500], ["M9", 19.640, 62.500], ["M9", 19.640, 66.500], ["M9", 19.640, 70.500], ["M9", 13.390, 54.500], ["M9", 13.390, 58.500], ["M9", 13.390, 62.500], ["M9", 13.390, 66.500], ["M9", 13.390, 70.500], ["M9", 7.140, 54.500], ["M9", 7.140, 58.500], ["M9", 7.140, 62.500], ["M9", 7.140, 66.500], ["M9", 7.140, 70.500], ["M9", 19.640, 104.500], ["M9", 19.640, 108.500], ["M9", 19.640, 112.500], ["M9", 19.640, 116.500], ["M9", 19.640, 120.500], ["M9", 13.390, 104.500], ["M9", 13.390, 108.500], ["M9", 13.390, 112.500], ["M9", 13.390, 116.500], ["M9", 13.390, 120.500], ["M9", 7.140, 104.500], ["M9", 7.140, 108.500], ["M9", 7.140, 112.500], ["M9", 7.140, 116.500], ["M9", 7.140, 120.500], ["M9", 19.640, 154.500], ["M9", 19.640, 158.500], ["M9", 19.640, 162.500], ["M9", 19.640, 166.500], ["M9", 19.640, 170.500], ["M9", 13.390, 154.500], ["M9", 13.390, 158.500], ["M9", 13.390, 162.500], ["M9", 13.390, 166.500], ["M9", 13.390, 170.500], ["M9", 7.140, 154.500], ["M9", 7.140, 158.500], ["M9", 7.140, 162.500], ["M9", 7.140, 166.500], ["M9", 7.140, 170.500], ["M9", 19.640, 204.500], ["M9", 19.640, 208.500], ["M9", 19.640, 212.500], ["M9", 19.640, 216.500], ["M9", 19.640, 220.500], ["M9", 13.390, 204.500], ["M9", 13.390, 208.500], ["M9", 13.390, 212.500], ["M9", 13.390, 216.500], ["M9", 13.390, 220.500], ["M9", 7.140, 204.500], ["M9", 7.140, 208.500], ["M9", 7.140, 212.500], ["M9", 7.140, 216.500], ["M9", 7.140, 220.500], ["M9", 19.640, 254.500], ["M9", 19.640, 258.500], ["M9", 19.640, 262.500], ["M9", 19.640, 266.500], ["M9", 19.640, 270.500], ["M9", 13.390, 254.500], ["M9", 13.390, 258.500], ["M9", 13.390, 262.500], ["M9", 13.390, 266.500], ["M9", 13.390, 270.500], ["M9", 7.140, 254.500], ["M9", 7.140, 258.500], ["M9", 7.140, 262.500], ["M9", 7.140, 266.500], ["M9", 7.140, 270.500], ["M9", 19.640, 304.500], ["M9", 19.640, 308.500], ["M9", 19.640, 312.500], ["M9", 19.640, 316.500], ["M9", 19.640, 320.500], ["M9", 13.390, 304.500], ["M9", 13.390, 308.500], ["M9", 13.390, 312.500], ["M9", 13.390, 316.500], ["M9", 13.390, 320.500], ["M9", 7.140, 304.500], ["M9", 7.140, 308.500], ["M9", 7.140, 312.500], ["M9", 7.140, 316.500], ["M9", 7.140, 320.500], ["M9", 19.640, 354.500], ["M9", 19.640, 358.500], ["M9", 19.640, 362.500], ["M9", 19.640, 366.500], ["M9", 19.640, 370.500], ["M9", 13.390, 354.500], ["M9", 13.390, 358.500], ["M9", 13.390, 362.500], ["M9", 13.390, 366.500], ["M9", 13.390, 370.500], ["M9", 7.140, 354.500], ["M9", 7.140, 358.500], ["M9", 7.140, 362.500], ["M9", 7.140, 366.500], ["M9", 7.140, 370.500], ["M9", 19.640, 404.500], ["M9", 19.640, 408.500], ["M9", 19.640, 412.500], ["M9", 19.640, 416.500], ["M9", 19.640, 420.500], ["M9", 13.390, 404.500], ["M9", 13.390, 408.500], ["M9", 13.390, 412.500], ["M9", 13.390, 416.500], ["M9", 13.390, 420.500], ["M9", 7.140, 404.500], ["M9", 7.140, 408.500], ["M9", 7.140, 412.500], ["M9", 7.140, 416.500], ["M9", 7.140, 420.500], ["M9", 19.640, 454.500], ["M9", 19.640, 458.500], ["M9", 19.640, 462.500], ["M9", 19.640, 466.500], ["M9", 19.640, 470.500], ["M9", 13.390, 454.500], ["M9", 13.390, 458.500], ["M9", 13.390, 462.500], ["M9", 13.390, 466.500], ["M9", 13.390, 470.500], ["M9", 7.140, 454.500], ["M9", 7.140, 458.500], ["M9", 7.140, 462.500], ["M9", 7.140, 466.500], ["M9", 7.140, 470.500], ["M9", 69.640, 4.500], ["M9", 69.640, 8.500], ["M9", 69.640, 12.500], ["M9", 69.640, 16.500], ["M9", 69.640, 20.500], ["M9", 63.390, 4.500], ["M9", 63.390, 8.500], ["M9", 63.390, 12.500], ["M9", 63.390, 16.500], ["M9", 63.390, 20.500], ["M9", 57.140, 4.500], ["M9", 57.140, 8.500], ["M9", 57.140, 12.500], ["M9", 57.140, 16.500], ["M9", 57.140, 20.500], ["M9", 69.640, 54.500], ["M9", 69.640, 58.500], ["M9", 69.640, 62.500], ["M9", 69.640, 66.500], ["M9", 69.640, 70.500], ["M9", 63.390, 54.500], ["M9", 63.390, 58.500], ["M9", 63.390, 62.500], ["M9", 63.390, 66.500], ["M9", 63.390, 70.500], ["M9", 57.140, 54.500], ["M9", 57.140, 58.500], ["M9", 57.140, 62.500], ["M9", 57.140, 66.500], ["M9", 57.140, 70.500], ["M9", 69.640, 104.500], ["M9", 69.640, 108.500], ["M9", 69.640, 112.500], ["M9", 69.640, 116.500], ["M9", 69.640, 120.500], ["M9", 63.390, 104.500], ["M9", 63.390, 108.500], ["M9", 63.390, 112.500], ["M9", 63.390, 116.500], ["M9", 63.390, 120.500], ["M9", 57.140, 104.500], ["M9", 57.140, 108.500], ["M9", 57.140, 112.500], ["M9", 57.140, 116.500], ["M9", 57.140, 120.500], ["M9", 69.640, 154.500], ["M9", 69.640, 158.500], ["M9", 69.640, 162.500], ["M9", 69.640, 166.500], ["M9", 69.640, 170.500], ["M9", 63.390, 154.500], ["M9", 63.390, 158.500], ["M9", 63.390, 162.500], ["M9", 63.390, 166.500], ["M9", 63.390, 170.500], ["M9", 57.140, 154.500], ["M9", 57.140, 158.500], ["M9", 57.140, 162.500], ["M9", 57.140, 166.500], ["M9", 57.140, 170.500], ["M9", 69.640, 204.500], ["M9", 69.640, 208.500], ["M9", 69.640, 212.500], ["M9", 69.640, 216.500], ["M9", 69.640, 220.500], ["M9", 63.390, 204.500], ["M9", 63.390, 208.500], ["M9", 63.390, 212.500], ["M9", 63.390, 216.500], ["M9", 63.390, 220.500], ["M9", 57.140, 204.500], ["M9", 57.140, 208.500], ["M9", 57.140, 212.500], ["M9", 57.140, 216.500], ["M9", 57.140, 220.500], ["M9", 69.640, 254.500], ["M9", 69.640, 258.500], ["M9", 69.640, 262.500], ["M9", 69.640, 266.500], ["M9", 69.640, 270.500], ["M9", 63.390, 254.500], ["M9", 63.390, 258.500], ["M9", 63.390, 262.500], ["M9", 63.390, 266.500], ["M9", 63.390, 270.500], ["M9", 57.140, 254.500], ["M9", 57.140, 258.500], ["M9", 57.140, 262.500], ["M9", 57.140, 266.500], ["M9", 57.140, 270.500], ["M9", 69.640, 304.500], ["M9", 69.640, 308.500], ["M9", 69.640, 312.500], ["M9", 69.640, 316.500], ["M9", 69.640, 320.500], ["M9", 63.390, 304.500], ["M9", 63.390, 308.500], ["M9", 63.390, 312.500], ["M9", 63.390, 316.500], ["M9", 63.390, 320.500], ["M9", 57.140, 304.500], ["M9", 57.140, 308.500], ["M9", 57.140, 312.500], ["M9", 57.140, 316.500], ["M9", 57.140, 320.500], ["M9", 69.640, 354.500], ["M9", 69.640, 358.500], ["M9", 69.640, 362.500], ["M9", 69.640, 366.500], ["M9", 69.640, 370.500], ["M9", 63.390, 354.500], ["M9", 63.390, 358.500], ["M9", 63.390, 362.500], ["M9", 63.390, 366.500], ["M9", 63.390, 370.500], ["M9", 57.140, 354.500], ["M9", 57.140, 358.500], ["M9", 57.140, 362.500], ["M9", 57.140, 366.500], ["M9", 57.140, 370.500], ["M9", 69.640, 404.500], ["M9", 69.640, 408.500], ["M9", 69.640, 412.500], ["M9", 69.640, 416.500], ["M9", 69.640, 420.500], ["M9", 63.390, 404.500], ["M9", 63.390, 408.500], ["M9", 63.390, 412.500], ["M9", 63.390, 416.500], ["M9", 63.390, 420.500], ["M9", 57.140, 404.500], ["M9", 57.140, 408.500], ["M9", 57.140, 412.500], ["M9", 57.140, 416.500], ["M9", 57.140, 420.500], ["M9", 69.640, 454.500], ["M9", 69.640, 458.500], ["M9", 69.640, 462.500], ["M9", 69.640, 466.500], ["M9", 69.640, 470.500], ["M9", 63.390, 454.500], ["M9", 63.390, 458.500], ["M9", 63.390, 462.500], ["M9", 63.390, 466.500], ["M9", 63.390, 470.500], ["M9", 57.140, 454.500], ["M9", 57.140, 458.500], ["M9", 57.140, 462.500], ["M9", 57.140, 466.500], ["M9", 57.140, 470.500], ["M9", 119.640, 4.500], ["M9", 119.640, 8.500], ["M9", 119.640, 12.500], ["M9", 119.640, 16.500], ["M9", 119.640, 20.500], ["M9", 113.390, 4.500], ["M9", 113.390, 8.500], ["M9", 113.390, 12.500], ["M9", 113.390, 16.500], ["M9", 113.390, 20.500], ["M9", 107.140, 4.500], ["M9", 107.140, 8.500], ["M9", 107.140, 12.500], ["M9", 107.140, 16.500], ["M9", 107.140, 20.500], ["M9", 119.640, 54.500], ["M9", 119.640, 58.500], ["M9", 119.640, 62.500], ["M9", 119.640, 66.500], ["M9", 119.640, 70.500], ["M9", 113.390, 54.500], ["M9", 113.390, 58.500], ["M9", 113.390, 62.500], ["M9", 113.390, 66.500], ["M9", 113.390, 70.500], ["M9", 107.140, 54.500], ["M9", 107.140, 58.500], ["M9", 107.140, 62.500], ["M9", 107.140, 66.500], ["M9", 107.140, 70.500], ["M9", 119.640, 104.500], ["M9", 119.640, 108.500], ["M9", 119.640, 112.500], ["M9", 119.640, 116.500], ["M9", 119.640, 120.500], ["M9", 113.390, 104.500], ["M9", 113.390, 108.500], ["M9", 113.390, 112.500], ["M9", 113.390, 116.500], ["M9", 113.390, 120.500], ["M9", 107.140, 104.500], ["M9", 107.140, 108.500], ["M9", 107.140, 112.500], ["M9", 107.140, 116.500], ["M9", 107.140, 120.500], ["M9", 119.640, 154.500], ["M9", 119.640, 158.500], ["M9", 119.640, 162.500], ["M9", 119.640, 166.500], ["M9", 119.640, 170.500], ["M9", 113.390, 154.500], ["M9", 113.390, 158.500], ["M9", 113.390, 162.500], ["M9", 113.390, 166.500], ["M9", 113.390, 170.500], ["M9", 107.140, 154.500], ["M9", 107.140, 158.500], ["M9", 107.140, 162.500], ["M9", 107.140, 166.500], ["M9", 107.140, 170.500], ["M9", 119.640, 204.500], ["M9", 119.640, 208.500], ["M9", 119.640, 212.500], ["M9", 119.640, 216.500], ["M9", 119.640, 220.500], ["M9", 113.390, 204.500], ["M9", 113.390, 208.500], ["M9", 113.390, 212.500], ["M9", 113.390, 216.500], ["M9", 113.390, 220.500], ["M9", 107.140, 204.500], ["M9", 107.140, 208.500], ["M9", 107.140, 212.500], ["M9", 107.140, 216.500], ["M9", 107.140, 220.500], ["M9", 119.640, 254.500], ["M9", 119.640, 258.500], ["M9", 119.640, 262.500], ["M9", 119.640, 266.500], ["M9", 119.640, 270.500], ["M9", 113.390, 254.500], ["M9", 113.390, 258.500], ["M9", 113.390, 262.500], ["M9", 113.390, 266.500], ["M9", 113.390, 270.500], ["M9", 107.140, 254.500], ["M9", 107.140, 258.500], ["M9", 107.140, 262.500], ["M9", 107.140, 266.500], ["M9", 107.140, 270.500], ["M9", 119.640, 304.500], ["M9", 119.640, 308.500], ["M9", 119.640, 312.500], ["M9", 119.640, 316.500], ["M9", 119.640, 320.500], ["M9", 113.390, 304.500], ["M9", 113.390, 308.500], ["M9", 113.390, 312.500], ["M9", 113.390, 316.500], ["M9", 113.390, 320.500], ["M9", 107.140, 304.500], ["M9", 107.140, 308.500], ["M9", 107.140, 312.500], ["M9", 107.140, 316.500], ["M9", 107.140, 320.500], ["M9", 119.640, 354.500], ["M9", 119.640, 358.500], ["M9", 119.640, 362.500], ["M9", 119.640, 366.500], ["M9", 119.640, 370.500], ["M9", 113.390, 354.500], ["M9", 113.390, 358.500], ["M9", 113.390, 362.500], ["M9", 113.390, 366.500], ["M9", 113.390, 370.500], ["M9", 107.140, 354.500], ["M9", 107.140, 358.500], ["M9", 107.140, 362.500], ["M9", 107.140, 366.500], ["M9", 107.140, 370.500], ["M9", 119.640, 404.500], ["M9", 119.640, 408.500], ["M9", 119.640, 412.500], ["M9", 119.640, 416.500], ["M9", 119.640, 420.500], ["M9", 113.390, 404.500], ["M9", 113.390, 408.500], ["M9", 113.390, 412.500], ["M9", 113.390, 416.500], ["M9", 113.390, 420.500], ["M9", 107.140, 404.500], ["M9", 107.140, 408.500], ["M9", 107.140, 412.500], ["M9", 107.140, 416.500], ["M9", 107.140, 420.500], ["M9", 119.640, 454.500], ["M9", 119.640, 458.500], ["M9", 119.640, 462.500], ["M9", 119.640, 466.500], ["M9", 119.640, 470.500], ["M9", 113.390, 454.500], ["M9", 113.390, 458.500], ["M9", 113.390, 462.500], ["M9", 113.390, 466.500], ["M9", 113.390, 470.500], ["M9", 107.140, 454.500], ["M9", 107.140, 458.500], ["M9", 107.140, 462.500], ["M9", 107.140, 466.500], ["M9", 107.140, 470.500], ["M9", 169.640, 4.500], ["M9", 169.640, 8.500], ["M9", 169.640, 12.500], ["M9", 169.640, 16.500], ["M9", 169.640, 20.500], ["M9", 163.390, 4.500], ["M9", 163.390, 8.500], ["M9", 163.390, 12.500], ["M9", 163.390, 16.500], ["M9", 163.390, 20.500], ["M9", 157.140, 4.500], ["M9", 157.140, 8.500], ["M9", 157.140, 12.500], ["M9", 157.140, 16.500], ["M9", 157.140, 20.500], ["M9", 169.640, 54.500], ["M9", 169.640, 58.500], ["M9", 169.640, 62.500], ["M9", 169.640, 66.500], ["M9", 169.640, 70.500], ["M9", 163.390, 54.500], ["M9", 163.390, 58.500], ["M9", 163.390, 62.500], ["M9", 163.390, 66.500], ["M9", 163.390, 70.500], ["M9", 157.140, 54.500], ["M9", 157.140, 58.500], ["M9", 157.140, 62.500], ["M9", 157.140, 66.500], ["M9", 157.140, 70.500], ["M9", 169.640, 104.500], ["M9", 169.640, 108.500], ["M9", 169.640, 112.500], ["M9", 169.640, 116.500], ["M9", 169.640, 120.500], ["M9", 163.390, 104.500], ["M9", 163.390, 108.500], ["M9", 163.390, 112.500], ["M9", 163.390, 116.500], ["M9", 163.390, 120.500], ["M9", 157.140, 104.500], ["M9", 157.140, 108.500], ["M9", 157.140, 112.500], ["M9", 157.140, 116.500], ["M9", 157.140, 120.500], ["M9", 169.640, 154.500], ["M9", 169.640, 158.500], ["M9", 169.640, 162.500], ["M9", 169.640, 166.500], ["M9", 169.640, 170.500], ["M9", 163.390, 154.500], ["M9", 163.390, 158.500], ["M9", 163.390, 162.500], ["M9", 163.390, 166.500], ["M9", 163.390, 170.500], ["M9", 157.140, 154.500], ["M9", 157.140, 158.500], ["M9", 157.140, 162.500], ["M9", 157.140, 166.500], ["M9", 157.140, 170.500], ["M9", 169.640, 204.500], ["M9", 169.640, 208.500], ["M9", 169.640, 212.500], ["M9", 169.640, 216.500], ["M9", 169.640, 220.500], ["M9", 163.390, 204.500], ["M9", 163.390, 208.500], ["M9", 163.390, 212.500], ["M9", 163.390, 216.500], ["M9", 163.390, 220.500], ["M9", 157.140, 204.500], ["M9", 157.140, 208.500], ["M9", 157.140, 212.500], ["M9", 157.140, 216.500], ["M9", 157.140, 220.500], ["M9", 169.640, 254.500], ["M9", 169.640, 258.500], ["M9", 169.640, 262.500], ["M9", 169.640, 266.500], ["M9", 169.640, 270.500], ["M9", 163.390, 254.500], ["M9", 163.390, 258.500], ["M9", 163.390, 262.500], ["M9", 163.390, 266.500], ["M9", 163.390, 270.500], ["M9", 157.140, 254.500], ["M9", 157.140, 258.500], ["M9", 157.140, 262.500], ["M9", 157.140, 266.500], ["M9", 157.140, 270.500], ["M9", 169.640, 304.500], ["M9", 169.640, 308.500], ["M9", 169.640, 312.500], ["M9", 169.640, 316.500], ["M9", 169.640, 320.500], ["M9", 163.390, 304.500], ["M9", 163.390, 308.500], ["M9", 163.390, 312.500], ["M9", 163.390, 316.500], ["M9", 163.390, 320.500], ["M9", 157.140, 304.500], ["M9", 157.140, 308.500], ["M9", 157.140, 312.500], ["M9", 157.140, 316.500], ["M9", 157.140, 320.500], ["M9", 169.640, 354.500], ["M9", 169.640, 358.500], ["M9", 169.640, 362.500], ["M9", 169.640, 366.500], ["M9", 169.640, 370.500], ["M9", 163.390, 354.500], ["M9", 163.390, 358.500], ["M9", 163.390, 362.500], ["M9", 163.390, 366.500], ["M9", 163.390, 370.500], ["M9", 157.140, 354.500], ["M9", 157.140, 358.500], ["M9", 157.140, 362.500], ["M9", 157.140, 366.500], ["M9", 157.140, 370.500], ["M9", 169.640, 404.500], ["M9", 169.640, 408.500], ["M9", 169.640, 412.500], ["M9", 169.640, 416.500], ["M9", 169.640, 420.500], ["M9", 163.390, 404.500], ["M9", 163.390, 408.500], ["M9", 163.390, 412.500], ["M9", 163.390, 416.500], ["M9", 163.390, 420.500], ["M9", 157.140, 404.500], ["M9", 157.140, 408.500], ["M9", 157.140, 412.500], ["M9", 157.140, 416.500], ["M9", 157.140, 420.500], ["M9", 169.640, 454.500], ["M9", 169.640, 458.500], ["M9", 169.640, 462.500], ["M9", 169.640, 466.500], ["M9", 169.640, 470.500], ["M9", 163.390, 454.500], ["M9", 163.390, 458.500], ["M9", 163.390, 462.500], ["M9", 163.390, 466.500], ["M9", 163.390, 470.500], ["M9", 157.140, 454.500], ["M9", 157.140, 458.500], ["M9", 157.140, 462.500], ["M9", 157.140, 466.500], ["M9", 157.140, 470.500], ["M9", 219.640, 4.500], ["M9", 219.640, 8.500], ["M9", 219.640, 12.500], ["M9", 219.640, 16.500], ["M9", 219.640, 20.500], ["M9", 213.390, 4.500], ["M9", 213.390, 8.500], ["M9", 213.390, 12.500], ["M9", 213.390, 16.500], ["M9", 213.390, 20.500], ["M9", 207.140, 4.500], ["M9", 207.140, 8.500], ["M9", 207.140, 12.500], ["M9", 207.140, 16.500], ["M9", 207.140, 20.500], ["M9", 219.640, 54.500], ["M9", 219.640, 58.500], ["M9", 219.640, 62.500], ["M9", 219.640, 66.500], ["M9", 219.640, 70.500], ["M9", 213.390, 54.500], ["M9", 213.390, 58.500], ["M9", 213.390, 62.500], ["M9", 213.390, 66.500], ["M9", 213.390, 70.500], ["M9", 207.140, 54.500], ["M9", 207.140, 58.500], ["M9", 207.140, 62.500], ["M9", 207.140, 66.500], ["M9", 207.140, 70.500], ["M9", 219.640, 104.500], ["M9", 219.640, 108.500], ["M9", 219.640, 112.500], ["M9", 219.640, 116.500], ["M9", 219.640, 120.500], ["M9", 213.390, 104.500], ["M9", 213.390, 108.500], ["M9", 213.390, 112.500], ["M9", 213.390, 116.500], ["M9", 213.390, 120.500], ["M9", 207.140, 104.500], ["M9", 207.140, 108.500], ["M9", 207.140, 112.500], ["M9", 207.140, 116.500], ["M9", 207.140, 120.500], ["M9", 219.640, 154.500], ["M9", 219.640, 158.500], ["M9", 219.640, 162.500], ["M9", 219.640, 166.500], ["M9", 219.640, 170.500], ["M9", 213.390, 154.500], ["M9", 213.390, 158.500], ["M9", 213.390, 162.500], ["M9", 213.390, 166.500], ["M9", 213.390, 170.500], ["M9", 207.140, 154.500], ["M9", 207.140, 158.500], ["M9", 207.140, 162.500], ["M9", 207.140, 166.500], ["M9", 207.140, 170.500], ["M9", 219.640, 204.500], ["M9", 219.640, 208.500], ["M9", 219.640, 212.500], ["M9", 219.640, 216.500], ["M9", 219.640, 220.500], ["M9", 213.390, 204.500], ["M9", 213.390, 208.500], ["M9", 213.390, 212.500], ["M9", 213.390, 216.500], ["M9", 213.390, 220.500], ["M9", 207.140, 204.500], ["M9", 207.140, 208.500], ["M9", 207.140, 212.500], ["M9", 207.140, 216.500], ["M9", 207.140, 220.500], ["M9", 219.640, 254.500], ["M9", 219.640, 258.500], ["M9", 219.640, 262.500], ["M9", 219.640, 266.500], ["M9", 219.640, 270.500], ["M9", 213.390, 254.500], ["M9", 213.390, 258.500], ["M9", 213.390, 262.500], ["M9", 213.390, 266.500], ["M9", 213.390, 270.500], ["M9", 207.140, 254.500], ["M9", 207.140, 258.500], ["M9", 207.140, 262.500], ["M9", 207.140, 266.500], ["M9", 207.140, 270.500], ["M9", 219.640, 304.500], ["M9", 219.640, 308.500], ["M9", 219.640, 312.500], ["M9", 219.640, 316.500], ["M9", 219.640, 320.500], ["M9", 213.390, 304.500], ["M9", 213.390, 308.500], ["M9", 213.390, 312.500], ["M9", 213.390, 316.500], ["M9", 213.390, 320.500], ["M9", 207.140, 304.500], ["M9", 207.140, 308.500], ["M9", 207.140, 312.500], ["M9", 207.140, 316.500], ["M9", 207.140, 320.500], ["M9", 219.640, 354.500], ["M9", 219.640, 358.500], ["M9", 219.640, 362.500], ["M9", 219.640, 366.500], ["M9", 219.640, 370.500], ["M9", 213.390, 354.500], ["M9", 213.390, 358.500], ["M9", 213.390, 362.500], ["M9", 213.390, 366.500], ["M9", 213.390, 370.500], ["M9", 207.140, 354.500], ["M9", 207.140, 358.500], ["M9", 207.140, 362.500], ["M9", 207.140, 366.500], ["M9", 207.140, 370.500], ["M9", 219.640, 404.500], ["M9", 219.640, 408.500], ["M9", 219.640, 412.500], ["M9", 219.640, 416.500], ["M9", 219.640, 420.500], ["M9", 213.390, 404.500], ["M9", 213.390, 408.500], ["M9", 213.390, 412.500], ["M9", 213.390, 416.500], ["M9", 213.390, 420.500], ["M9", 207.140, 404.500], ["M9", 207.140, 408.500], ["M9", 207.140, 412.500], ["M9", 207.140, 416.500], ["M9", 207.140, 420.500], ["M9", 219.640, 454.500], ["M9", 219.640, 458.500], ["M9", 219.640, 462.500], ["M9", 219.640, 466.500], ["M9", 219.640, 470.500], ["M9", 213.390, 454.500], ["M9", 213.390, 458.500], ["M9", 213.390, 462.500], ["M9", 213.390, 466.500], ["M9", 213.390, 470.500], ["M9", 207.140, 454.500], ["M9", 207.140, 458.500], ["M9", 207.140, 462.500], ["M9", 207.140, 466.500], ["M9", 207.140, 470.500]]
sources.VSS = [["M9", 42.040, 29.500], ["M9", 42.040, 33.500], ["M9", 42.040, 37.500], ["M9", 42.040, 41.500], ["M9", 42.040, 45.500], ["M9", 35.790, 29.500], ["M9", 35.790, 33.500], ["M9", 35.790, 37.500], ["M9", 35.790, 41.500], ["M9", 35.790, 45.500], ["M9", 29.540, 29.500], ["M9", 29.540, 33.500], ["M9", 29.540, 37.500], ["M9", 29.540, 41.500], ["M9", 29.540, 45.500], ["M9", 42.040, 79.500], ["M9", 42.040, 83.500], ["M9", 42.040, 87.500], ["M9", 42.040, 91.500], ["M9", 42.040, 95.500], ["M9", 35.790, 79.500], ["M9", 35.790, 83.500], ["M9", 35.790, 87.500], ["M9", 35.790, 91.500], ["M9", 35.790, 95.500], ["M9", 29.540, 79.500], ["M9", 29.540, 83.500], ["M9", 29.540, 87.500], ["M9", 29.540, 91.500], ["M9", 29.540, 95.500], ["M9", 42.040, 129.500], ["M9", 42.040, 133.500], ["M9", 42.040, 137.500], ["M9", 42.040, 141.500], ["M9", 42.040, 145.500], ["M9", 35.790, 129.500], ["M9", 35.790, 133.500], ["M9", 35.790, 137.500], ["M9", 35.790, 141.500], ["M9", 35.790, 145.500], ["M9", 29.540, 129.500], ["M9", 29.540, 133.500], ["M9", 29.540, 137.500], ["M9", 29.540, 141.500], ["M9", 29.540, 145.500], ["M9", 42.040, 179.500], ["M9", 42.040, 183.500], ["M9", 42.040, 187.500], ["M9", 42.040, 191.500], ["M9", 42.040, 195.500], ["M9", 35.790, 179.500], ["M9", 35.790, 183.500], ["M9", 35.790, 187.500], ["M9", 35.790, 191.500], ["M9", 35.790, 195.500], ["M9", 29.540, 179.500], ["M9", 29.540, 183.500], ["M9", 29.540, 187.500], ["M9", 29.540, 191.500], ["M9", 29.540, 195.500], ["M9", 42.040, 229.500], ["M9", 42.040, 233.500], ["M9", 42.040, 237.500], ["M9", 42.040, 241.500], ["M9", 42.040, 245.500], ["M9", 35.790, 229.500], ["M9", 35.790, 233.500], ["M9", 35.790, 237.500], ["M9", 35.790, 241.500], ["M9", 35.790, 245.500], ["M9", 29.540, 229.500], ["M9", 29.540, 233.500], ["M9", 29.540, 237.500], ["M9", 29.540, 241.500], ["M9", 29.540, 245.500], ["M9", 42.040, 279.500], ["M9", 42.040, 283.500], ["M9", 42.040, 287.500], ["M9", 42.040, 291.500], ["M9", 42.040, 295.500], ["M9", 35.790, 279.500], ["M9", 35.790, 283.500], ["M9", 35.790, 287.500], ["M9", 35.790, 291.500], ["M9", 35.790, 295.500], ["M9", 29.540, 279.500], ["M9", 29.540, 283.500], ["M9", 29.540, 287.500], ["M9", 29.540, 291.500], ["M9", 29.540, 295.500], ["M9", 42.040, 329.500], ["M9", 42.040, 333.500], ["M9", 42.040, 337.500], ["M9", 42.040, 341.500], ["M9", 42.040, 345.500], ["M9", 35.790, 329.500], ["M9", 35.790, 333.500], ["M9", 35.790, 337.500], ["M9", 35.790, 341.500], ["M9", 35.790, 345.500], ["M9", 29.540, 329.500], ["M9", 29.540, 333.500], ["M9", 29.540, 337.500], ["M9", 29.540, 341.500], ["M9", 29.540, 345.500], ["M9", 42.040, 379.500], ["M9", 42.040, 383.500], ["M9", 42.040, 387.500], ["M9", 42.040, 391.500], ["M9", 42.040, 395.500], ["M9", 35.790, 379.500], ["M9", 35.790, 383.500], ["M9", 35.790, 387.500], ["M9", 35.790, 391.500], ["M9", 35.790, 395.500], ["M9", 29.540, 379.500], ["M9", 29.540, 383.500], ["M9", 29.540, 387.500], ["M9", 29.540, 391.500], ["M9", 29.540, 395.500], ["M9", 42.040, 429.500], ["M9", 42.040, 433.500], ["M9", 42.040, 437.500], ["M9", 42.040, 441.500], ["M9", 42.040, 445.500], ["M9", 35.790, 429.500], ["M9", 35.790, 433.500], ["M9", 35.790, 437.500], ["M9", 35.790, 441.500], ["M9", 35.790, 445.500], ["M9", 29.540, 429.500], ["M9", 29.540, 433.500], ["M9", 29.540, 437.500], ["M9", 29.540, 441.500], ["M9", 29.540, 445.500], ["M9", 92.040, 29.500], ["M9", 92.040, 33.500], ["M9", 92.040, 37.500], ["M9", 92.040, 41.500], ["M9", 92.040, 45.500], ["M9", 85.790, 29.500], ["M9", 85.790, 33.500], ["M9", 85.790, 37.500], ["M9", 85.790, 41.500], ["M9", 85.790, 45.500], ["M9", 79.540, 29.500], ["M9", 79.540, 33.500], ["M9", 79.540, 37.500], ["M9", 79.540, 41.500], ["M9", 79.540, 45.500], ["M9", 92.040, 79.500], ["M9", 92.040, 83.500], ["M9", 92.040, 87.500], ["M9", 92.040, 91.500], ["M9", 92.040, 95.500], ["M9", 85.790, 79.500], ["M9", 85.790, 83.500], ["M9", 85.790, 87.500], ["M9", 85.790, 91.500], ["M9", 85.790, 95.500], ["M9", 79.540, 79.500], ["M9", 79.540, 83.500], ["M9", 79.540, 87.500], ["M9", 79.540, 91.500], ["M9", 79.540, 95.500], ["M9", 92.040, 129.500], ["M9", 92.040, 133.500], ["M9", 92.040, 137.500], ["M9", 92.040, 141.500], ["M9", 92.040, 145.500], ["M9", 85.790, 129.500], ["M9", 85.790, 133.500], ["M9", 85.790, 137.500], ["M9", 85.790, 141.500], ["M9", 85.790, 145.500], ["M9", 79.540, 129.500], ["M9", 79.540, 133.500], ["M9", 79.540, 137.500], ["M9", 79.540, 141.500], ["M9", 79.540, 145.500], ["M9", 92.040, 179.500], ["M9", 92.040, 183.500], ["M9", 92.040, 187.500], ["M9", 92.040, 191.500], ["M9", 92.040, 195.500], ["M9", 85.790, 179.500], ["M9", 85.790, 183.500], ["M9", 85.790, 187.500], ["M9", 85.790, 191.500], ["M9", 85.790, 195.500], ["M9", 79.540, 179.500], ["M9", 79.540, 183.500], ["M9", 79.540, 187.500], ["M9", 79.540, 191.500], ["M9", 79.540, 195.500], ["M9", 92.040, 229.500], ["M9", 92.040, 233.500], ["M9", 92.040, 237.500], ["M9", 92.040, 241.500], ["M9", 92.040, 245.500], ["M9", 85.790, 229.500], ["M9", 85.790, 233.500], ["M9", 85.790, 237.500], ["M9", 85.790, 241.500], ["M9", 85.790, 245.500], ["M9", 79.540, 229.500], ["M9", 79.540, 233.500], ["M9", 79.540, 237.500], ["M9", 79.540, 241.500], ["M9", 79.540, 245.500], ["M9", 92.040, 279.500], ["M9", 92.040, 283.500], ["M9", 92.040, 287.500], ["M9", 92.040, 291.500], ["M9", 92.040, 295.500], ["M9", 85.790, 279.500], ["M9", 85.790, 283.500], ["M9", 85.790, 287.500], ["M9", 85.790, 291.500], ["M9", 85.790, 295.500], ["M9", 79.540, 279.500], ["M9", 79.540, 283.500], ["M9", 79.540, 287.500], ["M9", 79.540, 291.500], ["M9", 79.540, 295.500], ["M9", 92.040, 329.500], ["M9", 92.040, 333.500], ["M9", 92.040, 337.500], ["M9", 92.040, 341.500], ["M9", 92.040, 345.500], ["M9", 85.790, 329.500], ["M9", 85.790, 333.500], ["M9", 85.790, 337.500], ["M9", 85.790, 341.500], ["M9", 85.790, 345.500], ["M9", 79.540, 329.500], ["M9", 79.540, 333.500], ["M9", 79.540, 337.500], ["M9", 79.540, 341.500], ["M9", 79.540, 345.500], ["M9", 92.040, 379.500], ["M9", 92.040, 383.500], ["M9", 92.040, 387.500], ["M9", 92.040, 391.500], ["M9", 92.040, 395.500], ["M9", 85.790, 379.500], ["M9", 85.790, 383.500], ["M9", 85.790, 387.500], ["M9", 85.790, 391.500], ["M9", 85.790, 395.500], ["M9", 79.540, 379.500], ["M9", 79.540, 383.500], ["M9", 79.540, 387.500], ["M9", 79.540, 391.500], ["M9", 79.540, 395.500], ["M9", 92.040, 429.500], ["M9", 92.040, 433.500], ["M9", 92.040, 437.500], ["M9", 92.040, 441.500], ["M9", 92.040, 445.500], ["M9", 85.790, 429.500], ["M9", 85.790, 433.500], ["M9", 85.790, 437.500], ["M9", 85.790, 441.500], ["M9", 85.790, 445.500], ["M9", 79.540, 429.500], ["M9", 79.540, 433.500], ["M9", 79.540, 437.500], ["M9", 79.540, 441.500], ["M9", 79.540, 445.500], ["M9", 142.040, 29.500], ["M9", 142.040, 33.500], ["M9", 142.040, 37.500], ["M9", 142.040, 41.500], ["M9", 142.040, 45.500], ["M9", 135.790, 29.500], ["M9", 135.790, 33.500], ["M9", 135.790, 37.500], ["M9", 135.790, 41.500], ["M9", 135.790, 45.500], ["M9", 129.540, 29.500], ["M9", 129.540, 33.500], ["M9", 129.540, 37.500], ["M9", 129.540, 41.500], ["M9", 129.540, 45.500], ["M9", 142.040, 79.500], ["M9", 142.040, 83.500], ["M9", 142.040, 87.500], ["M9", 142.040, 91.500], ["M9", 142.040, 95.500], ["M9", 135.790, 79.500], ["M9", 135.790, 83.500], ["M9", 135.790, 87.500], ["M9", 135.790, 91.500], ["M9", 135.790, 95.500], ["M9", 129.540, 79.500], ["M9", 129.540, 83.500], ["M9", 129.540, 87.500], ["M9", 129.540, 91.500], ["M9", 129.540, 95.500], ["M9", 142.040, 129.500], ["M9", 142.040, 133.500], ["M9", 142.040, 137.500], ["M9", 142.040, 141.500], ["M9", 142.040, 145.500], ["M9", 135.790, 129.500], ["M9", 135.790, 133.500], ["M9", 135.790, 137.500], ["M9", 135.790, 141.500], ["M9", 135.790, 145.500], ["M9", 129.540, 129.500], ["M9", 129.540, 133.500], ["M9", 129.540, 137.500], ["M9", 129.540, 141.500], ["M9", 129.540, 145.500], ["M9", 142.040, 179.500], ["M9", 142.040, 183.500], ["M9", 142.040, 187.500], ["M9", 142.040, 191.500], ["M9", 142.040, 195.500], ["M9", 135.790, 179.500], ["M9", 135.790, 183.500], ["M9", 135.790, 187.500], ["M9", 135.790, 191.500], ["M9", 135.790, 195.500], ["M9", 129.540, 179.500], ["M9", 129.540, 183.500], ["M9", 129.540, 187.500], ["M9", 129.540, 191.500], ["M9", 129.540, 195.500], ["M9", 142.040, 229.500], ["M9", 142.040, 233.500], ["M9", 142.040, 237.500], ["M9", 142.040, 241.500], ["M9", 142.040, 245.500], ["M9", 135.790, 229.500], ["M9", 135.790, 233.500], ["M9", 135.790, 237.500], ["M9", 135.790, 241.500], ["M9", 135.790, 245.500], ["M9", 129.540, 229.500], ["M9", 129.540, 233.500], ["M9", 129.540, 237.500], ["M9", 129.540, 241.500], ["M9", 129.540, 245.500], ["M9", 142.040, 279.500], ["M9", 142.040, 283.500], ["M9", 142.040, 287.500], ["M9", 142.040, 291.500], ["M9", 142.040, 295.500], ["M9", 135.790, 279.500], ["M9", 135.790, 283.500], ["M9", 135.790, 287.500], ["M9", 135.790, 291.500], ["M9", 135.790, 295.500], ["M9", 129.540, 279.500], ["M9", 129.540, 283.500], ["M9", 129.540, 287.500], ["M9", 129.540, 291.500], ["M9", 129.540, 295.500], ["M9", 142.040, 329.500], ["M9", 142.040, 333.500], ["M9", 142.040, 337.500], ["M9", 142.040, 341.500], ["M9", 142.040, 345.500], ["M9", 135.790, 329.500], ["M9", 135.790, 333.500], ["M9", 135.790, 337.500], ["M9", 135.790, 341.500], ["M9", 135.790, 345.500], ["M9", 129.540, 329.500], ["M9", 129.540, 333.500], ["M9", 129.540, 337.500], ["M9", 129.540, 341.500], ["M9", 129.540, 345.500], ["M9", 142.040, 379.500], ["M9", 142.040, 383.500], ["M9", 142.040, 387.500], ["M9", 142.040, 391.500], ["M9", 142.040, 395.500], ["M9", 135.790, 379.500], ["M9", 135.790, 383.500], ["M9", 135.790, 387.500], ["M9", 135.790, 391.500], ["M9", 135.790, 395.500], ["M9", 129.540, 379.500], ["M9", 129.540, 383.500], ["M9", 129.540, 387.500], ["M9", 129.540, 391.500], ["M9", 129.540, 395.500], ["M9", 142.040, 429.500], ["M9", 142.040, 433.500], ["M9", 142.040, 437.500], ["M9", 142.040, 441.500], ["M9", 142.040, 445.500], ["M9", 135.790, 429.500], ["M9", 135.790, 433.500], ["M9", 135.790, 437.500], ["M9", 135.790, 441.500], ["M9", 135.790, 445.500], ["M9", 129.540, 429.500], ["M9", 129.540, 433.500], ["M9", 129.540, 437.500], ["M9", 129.540, 441.500], ["M9", 129.540, 445.500], ["M9", 192.040, 29.500], ["M9", 192.040, 33.500], ["M9", 192.040, 37.500], ["M9", 192.040, 41.500], ["M9", 192.040, 45.500], ["M9", 185.790, 29.500], ["M9", 185.790, 33.500], ["M9", 185.790, 37.500], ["M9", 185.790, 41.500], ["M9", 185.790, 45.500], ["M9", 179.540, 29.500], ["M9", 179.540, 33.500], ["M9", 179.540, 37.500], ["M9", 179.540, 41.500], ["M9", 179.540, 45.500], ["M9", 192.040, 79.500], ["M9", 192.040, 83.500], ["M9", 192.040, 87.500], ["M9", 192.040, 91.500], ["M9", 192.040, 95.500], ["M9", 185.790, 79.500], ["M9", 185.790, 83.500], ["M9", 185.790, 87.500], ["M9", 185.790, 91.500], ["M9", 185.790, 95.500], ["M9", 179.540, 79.500], ["M9", 179.540, 83.500], ["M9", 179.540, 87.500], ["M9", 179.540, 91.500], ["M9", 179.540, 95.500], ["M9", 192.040, 129.500], ["M9", 192.040, 133.500], ["M9", 192.040, 137.500], ["M9", 192.040, 141.500], ["M9", 192.040, 145.500], ["M9", 185.790, 129.500], ["M9", 185.790, 133.500], ["M9", 185.790, 137.500], ["M9", 185.790, 141.500], ["M9", 185.790, 145.500], ["M9", 179.540, 129.500], ["M9", 179.540, 133.500], ["M9", 179.540, 137.500], ["M9", 179.540, 141.500], ["M9", 179.540, 145.500], ["M9", 192.040, 179.500], ["M9", 192.040, 183.500], ["M9", 192.040, 187.500], ["M9", 192.040, 191.500], ["M9", 192.040, 195.500], ["M9", 185.790, 179.500], ["M9", 185.790, 183.500], ["M9", 185.790, 187.500], ["M9", 185.790, 191.500], ["M9", 185.790, 195.500], ["M9", 179.540, 179.500], ["M9", 179.540, 183.500], ["M9", 179.540, 187.500], ["M9", 179.540, 191.500], ["M9", 179.540, 195.500], ["M9", 192.040, 229.500], ["M9", 192.040, 233.500], ["M9", 192.040, 237.500], ["M9", 192.040, 241.500], ["M9", 192.040, 245.500], ["M9", 185.790, 229.500], ["M9", 185.790, 233.500], ["M9", 185.790, 237.500], ["M9", 185.790, 241.500], ["M9", 185.790, 245.500], ["M9", 179.540, 229.500], ["M9", 179.540, 233.500], ["M9", 179.540, 237.500], ["M9", 179.540, 241.500], ["M9", 179.540, 245.500], ["M9", 192.040, 279.500], ["M9", 192.040, 283.500], ["M9", 192.040, 287.500], ["M9", 192.040, 291.500], ["M9", 192.040, 295.500], ["M9", 185.790, 279.500], ["M9", 185.790, 283.500], ["M9", 185.790, 287.500], ["M9", 185.790, 291.500], ["M9", 185.790, 295.500], ["M9", 179.540, 279.500], ["M9", 179.540, 283.500], ["M9", 179.540, 287.500], ["M9", 179.540, 291.500], ["M9", 179.540, 295.500], ["M9", 192.040, 329.500], ["M9", 192.040, 333.500], ["M9", 192.040, 337.500], ["M9", 192.040, 341.500], ["M9", 192.040, 345.500], ["M9", 185.790, 329.500], ["M9", 185.790, 333.500], ["M9", 185.790, 337.500], ["M9", 185.790, 341.500], ["M9", 185.790, 345.500], ["M9", 179.540, 329.500], ["M9", 179.540, 333.500], ["M9", 179.540, 337.500], ["M9", 179.540, 341.500], ["M9", 179.540, 345.500], ["M9", 192.040, 379.500], ["M9", 192.040, 383.500], ["M9", 192.040, 387.500], ["M9", 192.040, 391.500], ["M9", 192.040, 395.500], ["M9", 185.790, 379.500], ["M9", 185.790, 383.500], ["M9", 185.790, 387.500], ["M9", 185.790, 391.500], ["M9", 185.790, 395.500], ["M9", 179.540, 379.500], ["M9", 179.540, 383.500], ["M9", 179.540, 387.500], ["M9", 179.540, 391.500], ["M9", 179.540, 395.500], ["M9", 192.040, 429.500], ["M9", 192.040, 433.500], ["M9", 192.040, 437.500], ["M9", 192.040, 441.500], ["M9", 192.040, 445.500], ["M9", 185.790, 429.500], ["M9", 185.790, 433.500], ["M9", 185.790, 437.500], ["M9", 185.790, 441.500], ["M9", 185.790, 445.500], ["M9", 179.540, 429.500], ["M9", 179.540, 433.500], ["M9", 179.540, 437.500], ["M9", 179.540, 441.500], ["M9", 179.540, 445.500], ["M9", 235.790, 29.500], ["M9", 235.790, 33.500], ["M9", 235.790, 37.500], ["M9", 235.790, 41.500], ["M9", 235.790, 45.500], ["M9", 229.540, 29.500], ["M9", 229.540, 33.500], ["M9", 229.540, 37.500], ["M9", 229.540, 41.500], ["M9", 229.540, 45.500], ["M9", 235.790, 79.500], ["M9", 235.790, 83.500], ["M9", 235.790, 87.500], ["M9", 235.790, 91.500], ["M9", 235.790, 95.500], ["M9", 229.540, 79.500], ["M9", 229.540, 83.500], ["M9", 229.540, 87.500], ["M9", 229.540, 91.500], ["M9", 229.540, 95.500], ["M9", 235.790, 129.500], ["M9", 235.790, 133.500], ["M9", 235.790, 137.500], ["M9", 235.790, 141.500], ["M9", 235.790, 145.500], ["M9", 229.540, 129.500], ["M9", 229.540, 133.500], ["M9", 229.540, 137.500], ["M9", 229.540, 141.500], ["M9", 229.540, 145.500], ["M9", 235.790, 179.500], ["M9", 235.790, 183.500], ["M9", 235.790, 187.500], ["M9", 235.790, 191.500], ["M9", 235.790, 195.500], ["M9", 229.540, 179.500], ["M9", 229.540, 183.500], ["M9", 229.540, 187.500], ["M9", 229.540, 191.500], ["M9", 229.540, 195.500], ["M9", 235.790, 229.500], ["M9", 235.790, 233.500], ["M9", 235.790, 237.500], ["M9", 235.790, 241.500], ["M9", 235.790, 245.500], ["M9", 229.540, 229.500], ["M9", 229.540, 233.500], ["M9", 229.540, 237.500], ["M9", 229.540, 241.500], ["M9", 229.540, 245.500], ["M9", 235.790, 279.500], ["M9", 235.790, 283.500], ["M9", 235.790, 287.500], ["M9", 235.790, 291.500], ["M9", 235.790, 295.500], ["M9", 229.540, 279.500], ["M9", 229.540, 283.500], ["M9", 229.540, 287.500], ["M9", 229.540, 291.500], ["M9", 229.540, 295.500], ["M9", 235.790, 329.500], ["M9", 235.790, 333.500], ["M9", 235.790, 337.500], ["M9", 235.790, 341.500], ["M9", 235.790, 345.500], ["M9", 229.540, 329.500], ["M9", 229.540, 333.500], ["M9", 229.540, 337.500], ["M9", 229.540, 341.500], ["M9", 229.540, 345.500], ["M9", 235.790, 379.500], ["M9", 235.790, 383.500], ["M9", 235.790, 387.500], ["M9", 235.790, 391.500], ["M9", 235.790, 395.500], ["M9", 229.540, 379.500], ["M9", 229.540, 383.500], ["M9", 229.540, 387.500], ["M9", 229.540, 391.500], ["M9", 229.540, 395.500], ["M9", 235.790, 429.500], ["M9", 235.790, 433.500], ["M9", 235.790, 437.500], ["M9", 235.790, 441.500], ["M9", 235.790, 445.500], ["M9", 229.540, 429.500], ["M9", 229.540, 433.500], ["M9", 229.540, 437.500], ["M9", 229.540, 441.500], ["M9", 229.540, 445.500]]

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read is of 32-byte beats at a 32-byte aligned address, so the five low bits of axi_araddr are zero (interface, Memory reads)"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a read has 8 beats at most (axi_arlen 7, 1 or 0), so bits 7:3 of axi_arlen are zero"

[[allow]]
what = "constant_output"
names = ["axi_arid[3]"]
reason = "the read IDs are 0 to 7, four lanes and four edge stores, so bit 3 of axi_arid is zero"

[[allow]]
what = "constant_output"
names = ["lite_bresp[0]", "lite_bresp[1]", "lite_rresp[0]", "lite_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "axi_rdata[0]", "axi_rdata[1]", "axi_rdata[2]", "axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]",
  "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]",
  "axi_rdata[32]", "axi_rdata[33]", "axi_rdata[34]", "axi_rdata[35]", "axi_rdata[36]", "axi_rdata[37]",
  "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]",
  "axi_rdata[64]", "axi_rdata[65]", "axi_rdata[66]", "axi_rdata[67]", "axi_rdata[68]", "axi_rdata[69]",
  "axi_rdata[80]", "axi_rdata[81]", "axi_rdata[82]", "axi_rdata[83]", "axi_rdata[84]", "axi_rdata[85]",
  "axi_rdata[96]", "axi_rdata[97]", "axi_rdata[98]", "axi_rdata[99]", "axi_rdata[100]", "axi_rdata[101]",
  "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]",
  "axi_rdata[128]", "axi_rdata[129]", "axi_rdata[130]", "axi_rdata[131]", "axi_rdata[132]", "axi_rdata[133]",
  "axi_rdata[144]", "axi_rdata[145]", "axi_rdata[146]", "axi_rdata[147]", "axi_rdata[148]", "axi_rdata[149]",
  "axi_rdata[160]", "axi_rdata[161]", "axi_rdata[162]", "axi_rdata[163]", "axi_rdata[164]", "axi_rdata[165]",
  "axi_rdata[176]", "axi_rdata[177]", "axi_rdata[178]", "axi_rdata[179]", "axi_rdata[180]", "axi_rdata[181]",
  "axi_rdata[192]", "axi_rdata[193]", "axi_rdata[194]", "axi_rdata[195]", "axi_rdata[196]", "axi_rdata[197]",
  "axi_rdata[208]", "axi_rdata[209]", "axi_rdata[210]", "axi_rdata[211]", "axi_rdata[212]", "axi_rdata[213]",
  "axi_rdata[224]", "axi_rdata[225]", "axi_rdata[226]", "axi_rdata[227]", "axi_rdata[228]", "axi_rdata[229]",
  "axi_rdata[240]", "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]", "axi_rdata[244]", "axi_rdata[245]",
]
reason = "axi_rdata carries P010 samples, each 10-bit sample in bits 16i+15 to 16i+6 with bits 16i+5 to 16i zero, and the engine keeps only the 10 sample bits"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the engine counts the beats of each read and does not check axi_rlast (interface, Memory reads)"

[[allow]]
what = "unread_input"
names = ["lite_araddr[0]", "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]"]
reason = "the registers are 32-bit words, so the two low bits of an AXI4-Lite byte address select nothing"

[[allow]]
what = "unread_input"
names = ["req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]"]
reason = "a request goes to lane tile_col mod 4, and tile_col bits 5:2 (req_data bits 83:80) are not needed for that, nor sent to the lane"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rfe_lane"
lef = "build/rfe_lane_revb/views/rfe_lane.lef"
lib = { slow = "build/rfe_lane_revb/views/rfe_lane_slow.lib", typical = "build/rfe_lane_revb/views/rfe_lane_typical.lib", fast = "build/rfe_lane_revb/views/rfe_lane_fast.lib" }
gds = "build/rfe_lane_revb/final/6_final.gds"
report = "build/signoff/rfe_lane_revb/report.json"

[[mode]]
name = "func"
sdc = ["eco/constraints/rfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rfe_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis, in the lanes too"

[[coverage.exclude]]
module = "rfe_row_stream"
text = ["scan_offset == '0 && retire && !scan_step"]
reason = "every request has at least three rows and the edge scanner passes the head entry while its first row waits, so the scan offset is never zero when a request retires"
