# Start cells that the release 1.1 ECO left unloaded
instance	cell	pin	reason
u_apb._280_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._281_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._282_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._283_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._284_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._285_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._286_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._287_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._288_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._289_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._290_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._291_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._292_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._293_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._294_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._295_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._296_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._297_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._298_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._299_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._300_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._301_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._302_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._303_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._304_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._305_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._306_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._307_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._308_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._309_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._310_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._311_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._361_	NOR2xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._364_	NOR2xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._413_	AO21x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._421_	AOI211xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_apb._422_	AO331x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09614_	OAI21xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09646_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09674_	OAI21xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09701_	OAI21xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09728_	A2O1A1Ixp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09755_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09783_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09809_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09837_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09864_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09892_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09920_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09947_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09973_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._09999_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10025_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10051_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10076_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10101_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10126_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10151_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10177_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10201_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10226_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10251_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10276_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10301_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10327_	OAI22xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10352_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10376_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10401_	OAI21xp5_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._10426_	OAI322xp33_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
u_config._13256_	AO32x1_ASAP7_75t_L	Y	left by the release 1.1 ECO, which removes no start cell
